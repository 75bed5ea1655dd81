# Clock wires for the tree builder

# The platform estimates clock nets at 51 ohm/um, but the tree is routed on M5 and above at about 19.
set_wire_rc -clock -layer M5
