# the compact part at 1.0 GHz, release 1.7: release 1.5's function, the
# register-gated copy with the saturating counters and the sequencer repair of
# eco/compact, synthesized and laid out afresh in a square slot at 62% starting
# utilization, with spare cells (specification, section Compact part)
include = "signoff/binner_compact.limits.toml"
design = "build/binner_compact/design.json"
patience = 3

# axi_clk is divided from clk outside the block and edge-aligned with it
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/binner_compact/synth/binner.v"
def = "build/binner_compact/flow/results/6_final.def"
gds = "build/binner_compact/flow/results/6_final.gds"

[[macro]]
name = "fakeram7_64x28"
model = ["build/eco/compact/src/tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/compact/src/tb/models/fakeregfile_128x64.sv"]

# the one set of constraints, at the part's periods in ps;
# scripts/implementation.mk gives the layout the same values
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { core_period = "1000", axi_period = "2000", sram_checks = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

[[allow]]
what = "constant_output"
names = [
  "lst_data[56]",
  "lst_data[57]",
  "lst_data[58]",
  "lst_data[59]",
  "lst_data[60]",
  "lst_data[61]",
  "lst_data[62]",
  "lst_data[63]",
  "lst_data[120]",
  "lst_data[121]",
  "lst_data[122]",
  "lst_data[123]",
  "lst_data[124]",
  "lst_data[125]",
  "lst_data[126]",
  "s_axi_bresp[0]",
  "s_axi_rresp[0]",
]
reason = "entry bits 62 to 56 are zero and bit 63 of entry 0 is always set; AXI answers are OKAY or SLVERR, so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = [
  "s_axi_araddr[0]",
  "s_axi_araddr[1]",
  "s_axi_awaddr[0]",
  "s_axi_awaddr[1]",
  "s_axi_wdata[28]",
  "s_axi_wdata[29]",
  "s_axi_wdata[30]",
  "s_axi_wdata[31]",
  "vtx_data[57]",
  "vtx_data[58]",
  "vtx_data[59]",
  "vtx_data[60]",
  "vtx_data[61]",
  "vtx_data[62]",
  "vtx_data[63]",
]
reason = "AXI addresses are word addresses, no register holds data bits 31 to 28, and vertex bits 63 to 57 are reserved"

# hand-off abstract and timing models of the part, written by make
# compact-views and committed by make compact-views-commit; the abstract is the
# part's own, for its square slot
[[rebuilt]]
committed = "views/binner_compact/binner.lef"
built = "build/binner_compact/views/binner.lef"

[[rebuilt]]
committed = "views/binner_compact/binner_*.lib"
built = "build/binner_compact/views/binner_*.lib"

# Requirement 3 (Size) has the drop analysis assume 2 mW per 64x28 and 5 mW
# per 128x64 at full rate, 44 mW for the ten. On the workload's full-load
# window Liberty charges each warp table 2.83 mW and the tail banks 1.42 to
# 1.80 mW, so each bank gets 3.6 mW more, which lifts the least of them to
# 5 mW, and the tables get nothing. Every macro then stands at or above its
# stated figure (specification, section Power grid; estimates).
[power]
workload = "test=workload"
# full load: the first vertex accepted to the last, at the rising edges of clk
# as the own power check finds them in the workload's dump
from_ns = 4800.5
to_ns = 7199.5
macro_mw.fakeregfile_128x64 = 3.6

# The bench that reads both counters at the top (tests/extra/saturate_extra_tb.sv)
# preloads them inside the block, which the mutants' flattened design does not
# have, so it runs as an own check (make saturate-extra) and not here.

# a bench of the part's own for three mutants that the project bench let
# through: the stall counter's bit 6, a clear that meets a bank mid-update, and
# the command unit's flush-done register (design review K9)
[[extra_bench]]
top = "gated_extra_tb"
files = ["build/eco/compact/src/tb/models/icg_cell.sv", "build/eco/compact/src/tb/models/fakeram7_64x28.sv",
         "build/eco/compact/src/tb/models/fakeregfile_128x64.sv", "tests/extra/gated_extra_tb.sv"]
plusargs = ["+test=stalls", "+test=flush", "+test=clear"]

# a bench of the part's own for accesses taken during the automatic clear after
# a core reset, with triangles offered through it: no triangle may enter ahead
# of the access (specification, section Command sequencer)
[[extra_bench]]
top = "clear_access_tb"
files = ["build/eco/compact/src/tb/models/icg_cell.sv", "build/eco/compact/src/tb/models/fakeram7_64x28.sv",
         "build/eco/compact/src/tb/models/fakeregfile_128x64.sv", "tests/extra/clear_access_tb.sv"]
plusargs = ["+test=control", "+test=grid", "+test=flush", "+test=clear", "+test=head"]

[[coverage.exclude]]
module = "csr"
text = ["default: begin : unused_state"]
reason = "the sequencer state register is only loaded with one of its six codes, so the default arm of the next-state case is never reached"

[[coverage.exclude]]
module = "bin_command"
text = ["default: begin"]
reason = "the command state register is only loaded with one of its five codes, so the default arm of the next-state case is never reached"

# clock leaves of the SoC tree drive the clock pins
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "axi_clk"
driver = "BUFx8_ASAP7_75t_L"

# resets are registered at their pins
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 1.000]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# shift keeps the functional budgets, of which the vertex stream's is the least
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# neighbours abut: a BUFx4 port buffer behind 10 um of wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.4

# targets of the part that sign-off reports (specification, sections
# Register-gated part and Compact part): the margins carried to sign-off, which power recovery
# may not spend, and the first list write. The standard-cell power targets are
# held by the own power check on its windows; sign-off's power adds the stated
# SRAM figures to the macros, so no figure of it stands for them.
[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "bench_first_write_max"
max = 26

# the square outline, sized at the part's first synthesis for 62% of the core
# (specification, section Compact part): 121.5 x 121.5 um, as narrow a band as
# release 1.0's
[[goal]]
figure = "die_area_um2"
min = 14750.0
max = 14775.0
