# Registers whose next state revision 1 changes (regular expressions)
u_regs\.global_word\[8\]\$_DFF_PP0_/D
