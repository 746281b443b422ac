# ============================================================================
# west.sdc: drain and replay ports on the core clock
# ============================================================================

set west_inputs  [get_ports -filter "direction == input"  {drain_* replay_*}]
set west_outputs [get_ports -filter "direction == output" {drain_* replay_*}]

set_input_delay  {*}$core_arrival -max $west_delay $west_inputs
set_input_delay  {*}$core_arrival -min 0           $west_inputs
set_output_delay {*}$core_arrival -max $west_delay $west_outputs
set_output_delay {*}$core_arrival -min 0           $west_outputs
