# the platform estimates clock wires at 51 ohm/um, while the trees run on M4 to M6 and M5 has 19
set_wire_rc -clock -layer M5
