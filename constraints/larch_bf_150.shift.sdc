# 150 MHZ GRADE, SHIFT MODE
# The tester shifts at 20 MHz whatever the functional grade, so shift mode is the 133 MHz grade's, and so are
# the port budgets.
source [file join [file dirname [info script]] larch_bf.shift.sdc]
