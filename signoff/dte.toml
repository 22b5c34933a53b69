# =============================================================================
# dte.toml
# Sign-off configuration of the base revision
# =============================================================================

include  = "signoff/dte.limits.toml"
design   = "design.json"
patience = 4

# The routed database after its threshold-voltage swaps is signed off.
[vars]
layout = "base_vt"

[files]
synth = "build/flow/results/asap7/dte/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/dte/$layout/6_final.odb"
gds   = "build/flow/results/asap7/dte/$layout/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Ports outside the interfaces
# -----------------------------------------------------------------------------

# Scan ports carry no traffic in functional mode but stay timed, with 355 ps
# outside the block against the clock of their own chain (Cosenza-DTE
# Specification, section 10.2).
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.355]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# scan_en is held at 0 in functional mode. In shift it is timed against both
# clocks under the budget of every port.
[[timing.port]]
name    = "scan_en"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name    = "*_rst_n"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "each reset input is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_handshake.request", "u_config_handshake.acknowledge",
          "u_status_handshake.request", "u_status_handshake.acknowledge"]
reason = "four-phase handshake request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_config_handshake.held_data", "u_status_handshake.held_data"]
reason = "handshake words, held by the source from request to acknowledge and captured after the synchronized request"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after synthesis"


[[allow]]
what   = "constant_output"
names  = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]"]
reason = "a read request addresses whole 64-byte lines, so req_addr bits 5:0 are zero by the interface definition"

[[allow]]
what   = "unread_input"
names  = ["desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]",
          "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]",
          "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]",
          "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "descriptor bits 127:112 are reserved and ignored"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave acts on NONSEQ and SEQ alike and treats BUSY as IDLE, so only HTRANS[1] is read"
