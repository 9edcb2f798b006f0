# Wire values of the top's estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The top's long nets run along the spine and up the channels on M4 and above,
# while the platform prices every signal wire near M3. Placement planned its
# repeaters on those values: 6,114 timing repair buffers at the top in r15.
set_wire_rc -signal -layers {M4 M5}
