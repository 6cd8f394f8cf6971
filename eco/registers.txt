# ----------------------------------------------------------------------------
# registers.txt
# Registers whose next state revision 2 changes
# ----------------------------------------------------------------------------

# Setup check of the pass controller: SIGMA2 = 0 is refused
u_pass.fields_valid$_DFF_P_

# Register read data: ID bits 1 and 0 read 10 instead of 01
reg_rdata[0]$_SDFF_PP0_
reg_rdata[1]$_SDFF_PP0_
