# DAC_FORMAT sits with the control register. The format copies are left to
# settle among the sample MSBs that each one drives.
u_regs.dac_offset$_DFFE_PP_ near u_regs.tx_en$_SDFFE_PP0P_
