source [file dirname [info script]]/../../larch_lane/floorplan.tcl

# RELEASED PINS
# The revision is a drop-in for release 1.4, so every pin goes back where
# release 1.1's partition has it.
place_pins_as $::env(PINS_DEF)
