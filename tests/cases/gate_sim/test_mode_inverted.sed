# The test_mode port reaches every load through an inverter, which inverts the select of both clock
# muxes, so that the stopped scan clock drives both domains in functional mode. The edit needs no
# cell names and so works on any top netlist.
/^ *input test_mode;/a\
  wire test_mode_inverted;\
  INVx1_ASAP7_75t_R test_mode_inverter (.A(test_mode), .Y(test_mode_inverted));
s/\.\([A-Z][A-Z0-9]*\)(test_mode)/.\1(test_mode_inverted)/
