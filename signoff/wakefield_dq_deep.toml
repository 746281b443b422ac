# ============================================================================
# wakefield_dq_deep.toml: sign-off configuration of the deep derivative
# ============================================================================

include = ["signoff/wakefield_dq_deep.limits.toml"]

design   = "design_deep.json"
patience = 3

[files]
synth = "build/deep/synth/wakefield_dq_deep.v"
def   = "build/deep/flow/final.def"
gds   = "build/deep/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Scan, added in layout
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the eight chains stitched after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "SEQ is taken as NONSEQ, and CTRL uses write data bits 15:4 and 0 alone"

[[allow]]
what   = "unread_input"
names  = ["stchk_addr[0]", "stchk_addr[1]", "stchk_addr[2]"]
reason = "checks match whole doublewords, and stchk_mask gives the bytes within one"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fab_rst_n"]
reason = "asynchronous reset pins, each synchronized in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_dq.u_regs.u_cdc.core_running", "u_dq.u_regs.u_cdc.fab_running",
          "u_dq.u_regs.u_cdc.config_req", "u_dq.u_regs.u_cdc.config_ack",
          "u_dq.u_regs.u_cdc.snap_req", "u_dq.u_regs.u_cdc.snap_ack"]
reason = "reset status and four-phase request and acknowledge levels"

[[crossing]]
scheme = "qualified"
from   = ["u_dq.u_regs.u_cdc.config_word*", "u_dq.u_regs.u_cdc.snap_index*", "u_dq.u_regs.u_cdc.snap_value*"]
reason = "held words, sampled only while the synchronized request or acknowledge says they are stable"
