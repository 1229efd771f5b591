# CHANGED POINTS
# Registers of the bank whose next state changes with the new indexes, and
# the enable of the bank's clock gate, whose write strobe takes them too.
u_apb_regs.core_rdata[0]$_DFFE_PP_ D
u_apb_regs.core_rdata[1]$_DFFE_PP_ D
u_apb_regs.core_rdata[2]$_DFFE_PP_ D
u_apb_regs.core_rdata[3]$_DFFE_PP_ D
u_apb_regs.core_rdata[4]$_DFFE_PP_ D
u_apb_regs.core_rdata[5]$_DFFE_PP_ D
u_apb_regs.core_rdata[6]$_DFFE_PP_ D
u_apb_regs.core_rdata[7]$_DFFE_PP_ D
u_apb_regs.core_rdata[8]$_DFFE_PP_ D
u_apb_regs.core_rdata[9]$_DFFE_PP_ D
u_apb_regs.core_rdata[10]$_DFFE_PP_ D
u_apb_regs.core_rdata[11]$_DFFE_PP_ D
u_apb_regs.core_rdata[12]$_DFFE_PP_ D
u_apb_regs.core_rdata[13]$_DFFE_PP_ D
u_apb_regs.core_rdata[14]$_DFFE_PP_ D
u_apb_regs.core_rdata[15]$_DFFE_PP_ D
u_apb_regs.core_error$_DFFE_PP_ D
u_apb_regs.u_regfile_gate.u_icg ENA
