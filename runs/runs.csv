run,level,netlist,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow_tracks,drc,cell_area_um2,utilization_pct,change
part-01,ssbtx_part,1e9574f84ad3,placed,19.5,0.0,2.6,2306,,5806,55.4,first floorplan: core 90.88 x 123.39 um from the synthesized area; configuration registers fenced in a 10 um band
part-02,ssbtx_part,1e9574f84ad3,placed,-144.8,-4511.6,1.2,26876,,6951,65.6,each position fenced in its own column strip (80% of the strip) under the band
part-03,ssbtx_part,1e9574f84ad3,placed,30.2,0.0,-2.1,5,,5663,54.1,no fences; pins and SRAMs alone guide the placement
part-04,ssbtx_part,1e9574f84ad3,placed,11.1,0.0,-10.3,1,,5610,46.7,core resized to 97.42 x 132.30 um from the placed area of part-03
part-05,ssbtx_part,1e9574f84ad3,placed,25.5,0.0,-1.7,3,,5662,47.1,placement density 0.60 to 0.50
part-06,ssbtx_part,b1fe86754405,placed,24.3,0.0,-1.3,2,,5405,45.1,new netlist (3319 flops); SRAM halo for the macro placer 2 um
top-01,ssbtx,e153c628053b,placed,-719.9,-60167.1,-8956.0,75345,,2324,,first floorplan with views of part-05; the flow's default 10 um macro halo
top-02,ssbtx,e153c628053b,placed,-795.5,-128959.0,-8938.4,351739,,2478,,DAC gather registers held over their pins
top-03,ssbtx,e153c628053b,placed,-856.0,-105998.3,,,,,,as top-02 with timing-driven placement off
top-04,ssbtx,e153c628053b,global placement,,,,,,,,as top-02 with the gather logic fenced in the south strip; stopped with GPL-0301
top-05,ssbtx,e153c628053b,placed,-182.3,-8051.9,-8946.6,2,,1092,,macro halo 1 um; gather registers and fence removed; timing-driven placement on
top-06,ssbtx,e153c628053b,placed,-199.2,-11846.0,-8968.3,1,,1117,,views of part-06
top-07,ssbtx,,placed,-577.1,-64104.4,-16.0,,,1059,,gather on registered valid copies; scan_en timed at the core clock in the flow
top-08,ssbtx,,placed,-96.9,-96.9,-16.6,,,1067,,scan_en given the shift period by a multicycle path counted at the capturing clock
top-09,ssbtx,,placed,-78.2,-146.8,-14.8,,,1075,,scan ports given the shift period
top-10,ssbtx,f12fc066ce57,placed,62.3,0.0,-15.9,,,1102,,configuration bus registered half way along the north channel
ci-part-01,ssbtx_part,8b8d9ab2e3fa,placed,9.9,0.0,-1.4,,,5150,43.1,QTAPS 28 netlist on the core sized for QTAPS 32 (CI's placement of commit e5e33b5)
part-07,ssbtx_part,3a769879b457,placed,-78.9,-13193.2,-1.7,0,,5059,42.4,QTAPS 28 netlist with the settings of part-06; scan_en timed at the budget of every port
part-08,ssbtx_part,3a769879b457,clock tree,-130.7,-110661.8,5.8,,,5262,44.0,first clock tree; SRAM clock pins hung on the register tree; timing repair in the tree hook
part-09,ssbtx_part,3a769879b457,sign-off,4.8,0.0,11.7,0,0,5214,43.6,scan_en two cycles and scan outputs on own buffers in the flow; SRAM clock buffers; routed; IR drop 0.85%
part-10,ssbtx_part,949151d628fc,sign-off,-49.2,-91.8,9.4,0,0,5254,43.9,new netlist; SRAM supply straps before global routing; BUFx12 SRAM clock buffers; scan ports at the shift period in the flow
part-11,ssbtx_part,949151d628fc,sign-off,9.8,0.0,13.3,0,0,5329,44.5,scan ports at their functional budgets in the flow; sign-off passes
top-11,ssbtx,f12fc066ce57,routed,50.7,0.0,8.2,0,0,,,hand-built clock trunk and taps balanced on the placement's wire estimates; views of part-09
top-12,ssbtx,f12fc066ce57,routed,54.4,0.0,9.0,0,0,1369.5,81.3,estimates after the extraction rules; delay lines of plain buffers tuned at SS and FF
top-13,ssbtx,f12fc066ce57,routed,47.0,0.0,11.2,0,0,1388.9,81.3,tree nets named apart from their buffers; views of part-11
top-14,ssbtx,f12fc066ce57,routed,28.1,0.0,10.4,0,0,,,M8 and M9 straps every 10 um for each net; a bump column over the west SRAMs
top-15,ssbtx,f12fc066ce57,routed,44.9,0.0,10.2,0,0,1369.2,,west region's taps a feed stage earlier
top-16,ssbtx,f12fc066ce57,routed,35.8,0.0,9.2,0,0,1412.7,81.4,tree builder given buffers only; estimates from the router's fragment; bumps on a 30 um grid
part-12,ssbtx_part,8b8d9ab2e3fa,sign-off,12.9,0.0,13.2,1,0,5384,48.4,frozen outline (core 93.798 x 127.440 um) by make signoff from a clean checkout; clock check fails: tone gate +11.4 ps at SS; record figures moved
part-13,ssbtx_part,8b8d9ab2e3fa,sign-off,13.1,0.0,13.5,1,0,5384,48.4,tone gate's ICG to LVT on the routed layout; sign-off passes and is recorded
top-17,ssbtx,482d68897829,sign-off,61.0,0.0,9.1,0,0,1376.9,80.8,frozen outline (die 444.896 x 147.616 um) with the views of part-13; sign-off passes and is recorded
part-14,ssbtx_part,8b8d9ab2e3fa,sign-off,13.1,0.0,13.5,1,0,5384,48.4,final stage again with the clock-gate hook reading FF; same swap and figures; recorded with the new bench's power
top-18,ssbtx,e73e83efef99,sign-off,43.8,0.0,10.1,0,0,1393.6,80.9,AXI reset change: aclk synchronizer on aresetn and a slave that decides at the handshake edge; sign-off passes and is recorded
eco-02,ssbtx_format,8818c162c500,ECO route,-373.1,-932.9,-15.0,0,0,,,format select ECO on top-18's routed database with no repair: DAC_FORMAT drives its 400 um net unbuffered (1.1 ns slew)
eco-03,ssbtx_format,8818c162c500,ECO route,42.2,0.0,10.0,0,0,,,repairs limited to the new logic; timing met but aclk -15.2 ps from clk at FF (clock check fails): new wires beside the south trunk
eco-04,ssbtx_format,8818c162c500,ECO route,28.6,0.0,9.9,0,0,,,routing layers narrowed to M5: the router took up the trunk again (aclk -27.1 ps at FF); dropped
eco-06,ssbtx_format,8818c162c500,ECO route,26.7,0.0,10.0,0,0,,,placement hints: format copies left free and wide nets pull only their driver; XNORs a median 0.7 um from their registers; aclk -14.8 ps at FF
eco-08,ssbtx_format,8818c162c500,sign-off,43.8,0.0,10.1,0,0,1410.2,,new names escaped as the netlist's and reloaded released nets repairable; sign-off passes and is recorded; aclk -14.7 ps at FF
g1100-part-01,ssbtx_part,a4eff0b01ccb,routed,3.7,0.0,11.4,2,0,5340,48.1,1100 MHz grade: first layout at 909 ps with release 1.0's settings on 8 threads; placed +26.0 ps with ideal clocks; +1.4 ps after the tree
g1100-part-02,ssbtx_part,a4eff0b01ccb,sign-off,7.8,0.0,9.4,2,0,5340,48.1,the same on the grade's pinned 4 threads (same flow figures); sign-off passes but for record; clock check fails: datapath gate -10.1 ps at SS
g1100-top-01,ssbtx,85fda34ee176,routed,36.5,0.0,10.0,1,0,,,1100 MHz grade: first top layout with release 1.0's settings on the views of g1100-part-01 (8 threads)
g1100-top-02,ssbtx,85fda34ee176,routed,36.5,0.0,10.0,1,0,,,on the views of g1100-part-02 at 4 threads; own checks pass: aclk +5.7 ps at SS and -12.8 ps at FF; flat +17.3 ps setup and +10.7 ps hold
g1100-part-03,ssbtx_part,a4eff0b01ccb,sign-off,10.8,0.0,8.6,2,0,5340,48.1,free clock brought in by threshold voltage on the routed partition (8 buffers and 3 clock gates to LVT); clock check passes; sign-off passes and is recorded
g1100-top-03,ssbtx,85fda34ee176,sign-off,33.8,0.0,10.4,1,0,1417.5,,on the views of g1100-part-03; sign-off passes and is recorded; aclk +8.4 ps at SS and -11.8 ps at FF; IR 1.47%
g1100-part-04,ssbtx_part,a4eff0b01ccb,sign-off,4.4,0.0,13.4,,0,5351,48.1,release 1.3 base: 42 spare banks (462 cells) on a 6 x 7 grid after the first global placement; flow +6.26 ps against +13.98; first sign-off ERROR on size and equiv and gatesim (netlist rewritten by another synthesis run; byte-identical); rerun passes and is recorded
g1100-top-04,ssbtx,85fda34ee176,routed,54.6,0.0,,,,,,first top with 8 spare banks on the views of g1100-part-04; clock check fails: u_tone.magnitude1[7] 53.0 ps from the mean at SS; four channel registers had joined the tone gate's own tap
g1100-top-05,ssbtx,85fda34ee176,sign-off,59.1,0.0,10.2,,0,1402.7,,registers outside the regions go to the nearest region tap; clock check passes with aclk +8.5 ps at SS and -12.2 ps at FF; flow +67.2 ps; sign-off passes and is recorded; IR 1.475%
gap-01,ssbtx_1100_gap,8c78c869b84c,ECO route,,,-12.8,,,,,STATUS.SYM_GAP on 18 spares of g1100-top-05's west banks; hold at FF on spare_01_flop/D from u_axi_slave.req; 85.8 ps slew on eco_read_n and 82.8 ps on set_n
gap-02,ssbtx_1100_gap,8c78c869b84c,ECO route,,,,,,,,~req from behind hold6519 and BUFx2 spares on the two nets between banks (20 spares); hold met; 84.2 ps on an XOR2 taken as a buffer and 90.6 ps on op_local's QN
gap-03,ssbtx_1100_gap,8c78c869b84c,ECO route,,,,,,,,stand-in forms counted 10 um farther and gates on register nets first; op_local's QN still 83.5 ps (nearest NOR2 taken by name order)
gap-04,ssbtx_1100_gap,8c78c869b84c,sign-off,59.1,0.0,9.3,,0,1402.7,,gates of each type at the least total distance (Hungarian method); no slew over 80 ps; flow +61.6 ps and +8.6 ps at FF; sign-off with frozen passes and is recorded; 39 nets rerouted
part-14,ssbtx_part,8b8d9ab2e3fa,sign-off,13.1,0.0,13.5,,0,5384,48.4,release 1.4: the same layout signed off with power over the traffic window; 32.23 mW (24.40 over the whole run); IR 0.370% as before; recorded
g1100-part-04,ssbtx_part,a4eff0b01ccb,sign-off,4.4,0.0,13.4,,0,5351,48.1,release 1.4: the same layout signed off with power over the traffic window; 35.66 mW (26.99); IR 0.405% as before; recorded
top-18,ssbtx,e73e83efef99,power and IR,,,,,,,,release 1.4 window on the released layout: 145.45 mW; IR 1.761% VDD and 1.649% VSS at u_part0 and u_part2; misses 1.5%
eco-08,ssbtx_format,8818c162c500,power and IR,,,,,,,,release 1.4 window on the released layout: 145.47 mW; IR 1.761% and 1.649%; misses 1.5%
g1100-top-05,ssbtx,85fda34ee176,power and IR,,,,,,,,release 1.4 window on the released layout: 160.77 mW; IR 1.948% and 1.824%; misses 1.5%
gap-04,ssbtx_1100_gap,8c78c869b84c,power and IR,,,,,,,,release 1.4 window on the released layout: 160.77 mW; IR 1.948% and 1.824%; misses 1.5%
mesh-1,ssbtx,85fda34ee176,routed,,,,,,,,grade: M8 and M9 of 2 um with a pair every 6 um laid at the floorplan; every cell of the top moved; not kept
mesh-2,ssbtx,85fda34ee176,routed,,,,,,,,grade: the same mesh built again after detailed routing; extraction stopped (RCX-0577): VDD M7 straps ran on to the new top M8 strap and touched 3 signal nets
mesh-3,ssbtx,85fda34ee176,routed,,,,,,,,grade: M8 pairs every 6.4 um; three VSS M7 straps 1.2 um longer at the south strip; not kept
g1100-top-06,ssbtx,85fda34ee176,sign-off,57.2,0.0,10.2,,0,1402.7,,grade: M8 pairs every 6.98 um from 5.28 um and M9 pairs every 6 um after detailed routing; nothing below M8 moves; IR 1.471% over the window; aclk -13.0 ps at FF; sign-off passes and is recorded
mesh-5,ssbtx,e73e83efef99,routed,,,,,,,,1.0 GHz: the grade's mesh; IR 1.329%; clock check fails: aclk -15.5 ps from clk at FF (clk's M7 trunk 1.0 ps slower under the denser M8)
mesh-6,ssbtx,e73e83efef99,routed,,,,,,,,1.0 GHz: M9 and the bumps' feed alone; IR 1.530% misses; aclk -14.8 ps
mesh-7,ssbtx,e73e83efef99,routed,,,,,,,,1.0 GHz: M8 of 1.8 um every 10 um with the new M9; IR 1.494% and aclk -14.9 ps; not kept
top-19,ssbtx,e73e83efef99,sign-off,44.1,0.0,10.2,,0,1393.6,,1.0 GHz: M8 of 2 um every 6 um over the partitions alone and the new M9 after detailed routing; every cell and signal wire of top-18; IR 1.312% over the window; aclk -14.7 ps at FF; sign-off passes and is recorded
eco-09,ssbtx_format,8818c162c500,sign-off,44.5,0.0,10.2,0,0,1410.2,,DAC format ECO made again by its stage on top-19; eco-08's cells and nets; IR 1.312%; aclk -14.9 ps at FF; frozen 0 changes; sign-off passes and is recorded
gap-05,ssbtx_1100_gap,8c78c869b84c,sign-off,57.5,0.0,8.0,,0,1402.7,,SYM_GAP ECO made again by its stage on g1100-top-06 with the same gates file; gap-04's cells and nets; hold at FF +8.0 ps (gap-04 +9.3); IR 1.471%; frozen 0 changes; 39 nets rerouted; sign-off passes and is recorded
part-14,ssbtx_part,8b8d9ab2e3fa,sign-off,13.1,0.0,13.5,,0,5384,48.4,release 1.5: the same layout signed off at the operating workload (correction on with the committed table; taps (-3 21 -5) and (-2 20 -4); every cycle valid); 34.44 mW (32.23 at the reset configuration); IR 0.373%; recorded
g1100-part-04,ssbtx_part,a4eff0b01ccb,sign-off,4.4,0.0,13.4,,0,5351,48.1,release 1.5: the same layout signed off at the operating workload; 38.16 mW (35.66); IR 0.409%; recorded
top-19,ssbtx,e73e83efef99,sign-off,44.0,0.0,10.1,,0,1393.6,,release 1.5: the same layout signed off at the operating workload; 154.30 mW (145.45); IR 1.402% (1.312%); meets 1.5% and keeps its grid; recorded
eco-09,ssbtx_format,8818c162c500,sign-off,44.5,0.0,10.2,0,0,1410.2,,release 1.5: the same layout signed off at the operating workload; 154.32 mW; IR 1.402%; frozen 0 changes; recorded
g1100-top-06,ssbtx,85fda34ee176,power and IR,,,,,,,,release 1.5 operating workload on the released layout: 170.77 mW; IR 1.574% and 1.472%; misses 1.5%; 65% of the drop on u_part0's M6 pin stripe to the nearest M7 join
gap-05,ssbtx_1100_gap,8c78c869b84c,power and IR,,,,,,,,release 1.5 operating workload on the released layout: 170.77 mW; IR 1.574% and 1.472%; misses 1.5%
m7-1,ssbtx,85fda34ee176,routed,,,,,662,,,grade: copies of every M7 strap crossing a partition 5.4 um east with copies of all its vias; router check 662 violations (192 M6 shorts of copied core M6 vias on the partitions' obstruction; a copy of the channel's extra VDD strap onto a core strap); not kept
m7-2,ssbtx,85fda34ee176,routed,,,,,566,,,grade: vias to every M6 pin of the net and M8 vias only onto M8 of the net; IR 0.964% and 1.073%; router check 566 violations where one copy ran against a core strap; not kept
g1100-top-07,ssbtx,85fda34ee176,sign-off,57.2,0.0,10.2,,0,1402.7,,grade: g1100-top-06 with 73 M7 straps over the partitions (1752 vias to M6 pins and 1314 to M8) laid after the mesh in free columns only; router check clean; COMPONENTS PINS NETS and every other shape as g1100-top-06; IR 0.964% and 1.073% at the operating workload; aclk -13.0 ps at FF; sign-off passes and is recorded
gap-06,ssbtx_1100_gap,8c78c869b84c,sign-off,57.5,0.0,8.0,,0,1402.7,,SYM_GAP ECO made again by its stage on g1100-top-07 with the same gates file; gap-05's cells and nets; hold at FF +8.0 ps; IR 1.073%; frozen 0 changes; 39 nets rerouted; sign-off passes and is recorded
top-20,ssbtx,9827c6454f3c,routed,,,,,,,,release 1.6: the mended netlist laid out with release 1.5's flow; the clock hook took the partitions in the order of their handles' strings and hung partition 1's trunk line on partition 3: top registers 19.4 ps from the partitions' at SS and aclk +24.9 ps (clock check fails); not kept
top-21,ssbtx,9827c6454f3c,routed,,,,,,,,release 1.6: the hook sorts the partitions by name; clock check passes (aclk +7.7 ps at SS and -14.9 ps at FF); its ECO eco-10 fails it; not kept
eco-10,ssbtx_format,ae8755ab16eb,ECO route,,,,,,,,DAC format ECO by its stage on top-21: 142 cells added and 17 removed; equivalence and frozen pass; aclk -15.2 ps at FF against 15 (clock check fails); not kept
part-14,ssbtx_part,8b8d9ab2e3fa,sign-off,13.1,0.0,13.5,,0,5384,48.4,release 1.6: the same layout and views (byte for byte) signed off again beside the new tops; the same figures; recorded
g1100-part-04,ssbtx_part,a4eff0b01ccb,sign-off,4.4,0.0,13.4,,0,5351,48.1,release 1.6: the same layout and views (byte for byte) signed off again beside the new tops; the same figures; recorded
top-22,ssbtx,9827c6454f3c,sign-off,42.8,0.0,9.1,,0,1425.1,,release 1.6: the mended netlist with the partitions by name and aclk's balance aimed at its target less TOP_ACLK_SHIFT (1.4 -5.5 ps); aclk +12.9 ps at SS and -12.2 ps at FF; flat +14.2 / +10.2 ps; 154.36 mW; IR 1.402% (1.280%); sign-off passes and is recorded
eco-11,ssbtx_format,ae8755ab16eb,sign-off,24.7,0.0,9.0,0,0,1442.2,,release 1.6: DAC format ECO made by its stage on top-22; 142 cells added and 17 removed (listed in the frozen exceptions); 272 nets rerouted; aclk +12.5 ps and -12.3 ps; IR 1.402%; sign-off passes and is recorded
g1100-top-08,ssbtx,37203d151915,sign-off,36.0,0.0,10.0,,0,1375.5,,release 1.6: the grade's mended netlist with release 1.5's flow (mesh; 73 M7 straps with 3066 vias; 181 M7 signal shapes listed and none over an outline); the same DEF before and after the partition-order change; aclk +6.3 ps and -13.5 ps; flat +26.9 / +8.0 ps; 170.63 mW; IR 0.964% (1.073%); sign-off passes and is recorded
gap-07,ssbtx_1100_gap,33cc72c71df9,sign-off,38.1,0.0,10.0,,0,1375.5,,SYM_GAP ECO on g1100-top-08 with the gates file's three base cells traced again (hold5330 _05343_ _04929_); equivalence and frozen pass; electrical fails: u_source.valid_q's QN (RVT on this base) at 83.7 ps and u_regs.op_local's at 81.5 ps at SS against 80; not kept
gap-08,ssbtx_1100_gap,33cc72c71df9,sign-off,36.6,0.0,10.0,,0,1375.5,,release 1.6: SYM_GAP ECO on g1100-top-08 with valid_n behind rebuffer1206 and local_n through a spare BUF2; 21 spares; 40 nets rerouted (20 new; 15 joined; 4 cut; 1 rerouted); worst slew 76.4 ps at SS; aclk +6.4 ps and -13.4 ps; IR 1.073%; frozen 0 changes; sign-off passes and is recorded
part-15,ssbtx_part,8b8d9ab2e3fa,routed,,,,,,,,release 1.7 trial: release 1.6's flow with the final clock slew step (CLOCK_SLEW_TARGET_PS 47) alone; SRAM 0's clock pin (BUFx12 beside a leaf buffer 41.9 um away) 57.6 ps at SS on the flow's extraction and 49.4 ps with its buffer in SLVT; 7 drivers swapped; not kept
part-16,ssbtx_part,8b8d9ab2e3fa,routed,-1.8,-1.8,,,,,,release 1.7 trial: SRAM 0 on a BUFx24 (SRAM_CLOCK_FAR_UM 30); the final step took the driver feeding SRAMs 0 and 1 to SLVT after routing and u_cfg.index[5] missed setup by 1.8 ps on the flow's extraction; worst clock pin 47.3 ps; not kept
part-17,ssbtx_part,8b8d9ab2e3fa,sign-off,13.4,0.0,14.5,,0,5324.7,47.9,release 1.7 trial: drivers feeding SRAM buffers sized to 40 ps estimated before the repair (BUFx4f to BUFx6f and BUFx2 to BUFx3); the final step took the four SRAM buffers to LVT; worst clock pin 45.5 ps (flow); sign-off fails goals: utilization 47.929% against 48; not kept
part-18,ssbtx_part,8b8d9ab2e3fa,routed,1.9,0.0,,,,5339.1,48.0,release 1.7 trial: part-17 with HOLD_SLACK_MARGIN 20; utilization 48.0% (own check); setup +1.9 ps on the flow's extraction; not kept
part-19,ssbtx_part,8b8d9ab2e3fa,sign-off,17.1,0.0,11.5,,0,5404.8,48.6,release 1.7: part-17 with SETUP_SLACK_MARGIN 10 (hold margin 15); the same feed sizing and four SRAM buffers to LVT; worst clock pin at SS 46.5 ps with sign-off's parasitics (own check); IR 0.416% (VDD); 34.58 mW; sign-off passes and is recorded
g1100-part-05,ssbtx_part,a4eff0b01ccb,sign-off,3.9,0.0,13.3,,0,5355.4,48.2,release 1.7: release 1.7's flow at 909 ps (feed sizing BUFx5 to BUFx6f on one net; four SRAM buffers to LVT; zero setup margin); worst clock pin at SS 41.6 ps with sign-off's parasitics (own check); IR 0.409%; 37.92 mW; sign-off passes and is recorded
top-23,ssbtx,9827c6454f3c,routed,,,,,,,,release 1.7 trial: the top on part-17's views with release 1.6's tap trees; the north tree's 98 um M6 wire from clkbuf_0 (BUFx6f SLVT) to clkbuf_1_0_0 read 51.8 ps at SS with sign-off's parasitics (signoff --only electrical and the own check); not kept
top-24,ssbtx,9827c6454f3c,routed,,,,,,,,release 1.7 trial: tap-tree wires bounded to 60 um (TOP_TREE_WIRE_UM) on part-17's views; worst clock pin 46.1 ps at SS with sign-off's parasitics; not kept (the partition was laid out again)
top-25,ssbtx,9827c6454f3c,sign-off,73.0,0.0,8.7,,0,1331.6,,release 1.7: the top on part-19's views with tap-tree wires bounded to 60 um; worst clock pin at SS 46.1 ps (own check, sign-off's parasitics); aclk +11.9 ps at SS and -12.2 ps at FF; flat +23.2 / +9.0 ps; 154.61 mW; IR 1.408% (1.286%); a first sign-off started before part-19's passed and failed levels (power without the partitions); the second passes and is recorded
eco-12,ssbtx_format,ae8755ab16eb,sign-off,42.8,0.0,8.7,,0,1348.7,,release 1.7: DAC format ECO made by its stage on top-25; 139 cells added and 14 removed (listed in the frozen exceptions); 300 nets rerouted; its final slew step swapped nothing; aclk +11.7 ps and -12.3 ps; IR 1.408%; sign-off passes and is recorded
g1100-top-09,ssbtx,37203d151915,sign-off,63.0,0.0,10.1,,0,1320.3,,release 1.7: the grade's top on g1100-part-05's views with tap-tree wires bounded to 60 um, release 1.4's mesh and release 1.5's M7 straps; worst clock pin at SS 46.0 ps; aclk +6.5 ps and -12.9 ps; flat +23.3 / +9.2 ps; 169.52 mW; IR 0.958% (1.066%); sign-off passes and is recorded
gap-09,ssbtx_1100_gap,33cc72c71df9,sign-off,,,,,,,,release 1.7 trial: SYM_GAP ECO on g1100-top-09 with the gates file's names traced again (rebuffer1207 hold5424 _05343_ _04929_); electrical fails: u_bridge.cmd_addr[2]'s QN at 84.4 ps and _05343_'s output at 80.5 ps at SS against 80; run stopped; not kept
gap-10,ssbtx_1100_gap,33cc72c71df9,sign-off,63.0,0.0,10.1,,0,1320.3,,release 1.7: SYM_GAP ECO on g1100-top-09 with addr2_n behind rebuffer845 and dropped through a spare BUF2; 22 spares; 41 nets rerouted; worst signal slew 74.1 ps at SS; worst clock pin 46.0 ps; aclk +6.5 ps and -12.8 ps; IR 1.066%; frozen 0 changes; sign-off passes and is recorded
