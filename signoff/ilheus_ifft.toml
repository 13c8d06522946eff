# ------------------------------------------------------------------------------
# ilheus_ifft.toml   Ilheus-IFFT sign-off configuration
# ------------------------------------------------------------------------------

include  = "signoff/ilheus_ifft.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/ilheus_ifft/1_synth.v"
odb   = "build/ilheus_ifft/6_final.odb"
gds   = "build/ilheus_ifft/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The kit ships an empty stub for this one
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

# The kit's register-file models have ports that differ from their LEF
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# ------------------------------------------------------------------------------
# Scan and power
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; scan_out is tied low in the RTL"

[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# The spare cells (spare_*) need no [[allow]] entry. Their inputs sit on tie
# cells and their outputs are open, which is none of the structure check's
# classes.

# ------------------------------------------------------------------------------
# Scan ports in functional mode
# ------------------------------------------------------------------------------

# The chains' ports carry no data in func, where scan_en is 0, so they get a
# nominal 100 ps outside the block. Their shift budgets are the specification's.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.1]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Single status, request and clear bits between clk_ring and the clk_core
# family, each through an ifft_sync_bit in the receiving domain
[[crossing]]
scheme = "synchroniser"
from   = ["commit_ack", "commit_req", "filler_started", "filler_started_clear", "ifft_saturation",
          "ifft_saturation_clear", "long_symbol", "long_symbol_clear", "packet_dropped",
          "packet_dropped_clear", "rotator_saturation", "rotator_saturation_clear", "run",
          "short_symbol", "short_symbol_clear", "symbol_lost", "symbol_lost_clear", "sync_error",
          "sync_error_clear", "tw_req", "twiddle_collision", "twiddle_collision_clear"]
reason = "level or toggle bits, each held for at least two cycles of the receiving clock"

# Each reset port is asserted and released through a two-flop synchronizer in
# its domain, in both modes. The divider cluster has its own pair at the clk_core root.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_clock_reset.cluster_rst_meta_q", "u_clock_reset.u_core_rst_sync.meta_q"]
reason = "assertion and release both pass two-flop synchronizers in clk_core"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_clock_reset.u_ring_rst_sync.meta_q"]
reason = "assertion and release both pass the two-flop synchronizer in clk_ring"

[[crossing]]
scheme = "reset"
from   = ["ul_rst_n"]
to     = ["u_clock_reset.u_ul_rst_sync.meta_q"]
reason = "assertion and release both pass the two-flop synchronizer in clk_ul"

# The ring node holds a committed descriptor until the scheduler acknowledges
# it. The scheduler's shadow registers load it under the clock gate
# u_cg_shadow, whose enable follows the synchronized commit_req.
[[crossing]]
scheme   = "qualified"
from     = ["desc_flat", "u_ring.slot_size_q", "u_ring.slot_lte_dc_q", "u_ring.slot_enable_q"]
gated_by = ["commit_req"]
reason   = "descriptor held stable from commit_req until commit_ack returns"

# A twiddle word and its address are held for two ring frames after each
# tw_req toggle. The RAM is written on the toggle's synchronized edge.
[[crossing]]
scheme   = "qualified"
from     = ["tw_data", "tw_addr"]
gated_by = ["tw_req"]
reason   = "twiddle word held two ring frames after the tw_req toggle that writes it"

# The twiddle request is masked with ring_rst, synchronized into clk_core.
# ring_rst is held for at least four clk_ring cycles.
[[crossing]]
scheme = "synchroniser"
from   = ["ring_rst"]
reason = "ring reset level, held for at least four clk_ring cycles"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The committed views equal those that make views builds from the final
# database and the sign-off run's parasitics.
[[rebuilt]]
committed = "views/ilheus_ifft.lef"
built     = "build/ilheus_ifft/views/ilheus_ifft.lef"

[[rebuilt]]
committed = "views/ilheus_ifft_*.lib"
built     = "build/ilheus_ifft/views/ilheus_ifft_*.lib"

[[rebuilt]]
committed = "views/ilheus_ifft_pins.csv"
built     = "build/ilheus_ifft/views/ilheus_ifft_pins.csv"
