# 150 MHZ GRADE, SHIFT MODE
# The tester shifts at 20 MHz whatever the functional grade, so shift mode is the 133 MHz grade's. The deskew
# ports' budgets of the 150 MHz grade (larch_lane_150.func.sdc) apply here too.
source [file join [file dirname [info script]] larch_lane.shift.sdc]
set_input_delay {*}$core_outside -max 5.0 $deskew_inputs
set_output_delay {*}$core_outside -max 5.0 $deskew_outputs
