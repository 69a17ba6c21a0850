# Registers whose next state revision 1 changes (regular expressions)
u_ctrl\.(missed|lost|abort)_count\[([0-9]|1[0-5])\]\$_DFF_PN0_/D
