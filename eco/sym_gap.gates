# STATUS.SYM_GAP as bank gates, for scripts/eco_spares.py
#
# Register outputs are the scan flops' QN, so most literals come inverted.
# The change is exactly the synthesized one: set = active & data source &
# ~valid from u_source's T1 registers, read = a local STATUS read in its
# answer cycle, clear = read & ~cmd_drop, where cmd_drop = dropped | ~req,
# next = ~core_rst & (set | gap & ~clear), and answer_rdata[2] takes
# read & gap on top of its old input.

# existing nets, by a pin of the base layout that is on them
# valid_n from behind the repair's buffer on u_source.valid_q's QN: that
# flop is an RVT SDFHx1 on the base, and a QN of one with the ECO's branch
# on it reached 83.7 ps at SS against 80 (run gap-07)
net valid_n      rebuffer1207 Y
net active_n     u_source.active_q$_SDFF_PP0_ QN
net source0_n    u_source.source_q\[0\]$_DFF_P_ QN
net source1_n    u_source.source_q\[1\]$_DFF_P_ QN
net exec_n       u_regs.exec$_SDFF_PP0_ QN
net local_n      u_regs.op_local$_DFFE_PP_ QN
net write_n      u_bridge.cmd_write$_DFFE_PP_ QN
# addr2_n from behind the repair's buffer on u_bridge.cmd_addr[2]'s QN:
# that flop is an RVT SDFHx1, and its QN with the ECO's branch on it read
# 84.4 ps at SS against 80 (run gap-09)
net addr2_n      rebuffer845 Y
net addr3_n      u_bridge.cmd_addr\[3\]$_DFFE_PP_ QN
net addr4_n      u_bridge.cmd_addr\[4\]$_DFFE_PP_ QN
net addr5_n      u_bridge.cmd_addr\[5\]$_DFFE_PP_ QN
# ~req from behind the hold buffer that the bridge's own paths use, since
# the path from this aclk register to the flag needs the same delay to
# meet hold at FF with the 30 ps between the clocks. This net and the next
# two are named by cells of the base's synthesis and repair, which a new
# base renames: hold5424 ends the hold chain from u_axi_slave.req's QN
# into the bridge (its loads are the bridge's inverter and OA331),
# _05343_ inverts u_bridge.dropped's QN, and _04929_ inverts
# ~stage2 | stretch of u_reset_sync, that is ~core_rst.
net request_n    hold5424 Y
net dropped      _05343_ Y
net reset_n      _04929_ Y
net rdata2_old   u_regs.answer_rdata\[2\]$_DFFE_PP_ D

# Buffers carry the nets that run from one bank to another, which a
# single x1 gate drives slower than 80 ps at SS.

# symbol gap
gate data_n      NAND2 source1_n source0_n
gate data_on     NOR2  data_n active_n
gate set_n       NAND2 data_on valid_n
gate set_far     BUF   set_n

# STATUS read in its answer cycle
# local_n through a bank buffer: the paired AOI22 that takes this NOR2
# loaded u_regs.op_local's QN to 81.5 ps at SS (same run)
gate local_buf   BUF   local_n
gate pair        NOR2  exec_n local_buf
gate addr32      NOR2  addr3_n addr2_n
gate pair32_n    NAND2 pair addr32
gate write5_n    NAND2 write_n addr5_n
gate read_high   NOR2  pair32_n write5_n
gate read_n      NAND2 read_high addr4_n
gate read_far    BUF   read_n

# clear unless the bridge has dropped the request
# dropped through a bank buffer: the spare that takes this NOR2 is an
# AOI22 with both pins of a pair on each input, and with both on
# _05343_'s output that inverter's loads read 80.5 ps at SS (run gap-09)
gate dropped_buf BUF   dropped
gate kept        NOR2  dropped_buf request_n
gate kept_n      INV   kept
gate clear       NOR2  read_far kept_n

# flag
gate held        OAI21 gap_n clear set_far
gate next_n      NAND2 held reset_n
gate next        INV   next_n
flop gap         next gap_n

# answer register bit 2
gate rdata2_old_n INV  rdata2_old
gate rdata2      OAI21 read_far gap_n rdata2_old_n
move u_regs.answer_rdata\[2\]$_DFFE_PP_ D rdata2
