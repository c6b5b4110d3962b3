# Before the clock tree: clock wire values

# The platform's clock wire figure is that of a thin layer. The tree's trunks
# run on M5, which has less than half its resistance.
set_wire_rc -clock -layer M5
