# ============================================================================
# south.sdc: fill and store check ports on the core clock
# ============================================================================

set south_inputs  [get_ports -filter "direction == input"  {fill_* stchk_*}]
set south_outputs [get_ports -filter "direction == output" {fill_* stchk_*}]

set_input_delay  {*}$core_arrival -max $south_delay $south_inputs
set_input_delay  {*}$core_arrival -min 0            $south_inputs
set_output_delay {*}$core_arrival -max $south_delay $south_outputs
set_output_delay {*}$core_arrival -min 0            $south_outputs
