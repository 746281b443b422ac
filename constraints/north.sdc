# ============================================================================
# north.sdc: register bus and scan ports
# ============================================================================

# AHB-Lite on the fabric clock
set ahb_inputs  [get_ports -filter "direction == input"  {ahb_*}]
set ahb_outputs [get_ports -filter "direction == output" {ahb_*}]

set_input_delay  {*}$fab_arrival -max $north_delay $ahb_inputs
set_input_delay  {*}$fab_arrival -min 0            $ahb_inputs
set_output_delay {*}$fab_arrival -max $north_delay $ahb_outputs
set_output_delay {*}$fab_arrival -min 0            $ahb_outputs

# Scan chain 0 on the fabric clock
set_input_delay  {*}$fab_arrival -max $scan_delay [get_ports {scan_in[0]}]
set_input_delay  {*}$fab_arrival -min 0           [get_ports {scan_in[0]}]
set_output_delay {*}$fab_arrival -max $scan_delay [get_ports {scan_out[0]}]
set_output_delay {*}$fab_arrival -min 0           [get_ports {scan_out[0]}]

# Scan chains 1 to 7 and the enable on the core clock
set core_scan_inputs  [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_arrival -max $scan_delay $core_scan_inputs
set_input_delay  {*}$core_arrival -min 0           $core_scan_inputs
set_output_delay {*}$core_arrival -max $scan_delay $core_scan_outputs
set_output_delay {*}$core_arrival -min 0           $core_scan_outputs
