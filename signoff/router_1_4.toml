include = "signoff/router.limits.toml"
design = "build/r14/src/design.json"
patience = 2

# s_axi_aclk is clk divided by two outside the block, with its rising edges on those of clk.
related_clocks = [["clk", "s_axi_aclk"]]

[files]
synth = "build/r14/synth/router.v"
def = "build/r14/flow/final.def"
gds = "build/r14/flow/final.gds"

[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SCAN_EN = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The LEF copy adds antenna gate area to every input pin, so that the flow repairs the nets into the SRAMs.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/synth/macro/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["sim/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow, after synthesis"

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM view limits its address and mask pins to 0.04 ns of slew, which no cell of the kit drives; the SDC's design-wide limit holds them instead"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the register map holds aligned 32-bit words only, so the two byte-address bits of each AXI address are not read"

[[allow]]
what = "unread_input"
names = ["link*_tx_credit[1]", "local_tx_credit[1]", "link*_tx_credit[3]", "local_tx_credit[3]", "link*_tx_credit[5]", "local_tx_credit[5]", "link*_tx_credit[7]", "local_tx_credit[7]", "link*_tx_credit[9]", "local_tx_credit[9]", "link*_tx_credit[11]", "local_tx_credit[11]", "link*_tx_credit[13]", "local_tx_credit[13]", "link*_tx_credit[15]", "local_tx_credit[15]"]
reason = "with VCS_PER_CLASS at 1 only the even tags exist, and the credit bits of odd tags are ignored as the interface document states"

# GOALS
# Those of release 1.1: one-flit and two-flit packets stream at one flit per
# cycle, from one queue and from a backlog, and the workload run of one-flit
# packets reaches the specification's 30 Gb/s.
[[goal]]
figure = "bench_back_to_back_1flit_stream_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_back_to_back_2flit_stream_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_back_to_back_1flit_backlog_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_back_to_back_2flit_backlog_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_throughput_1flit_gbps"
min = 30.0

# FAULTS
# Planted in the frozen sources and scripts, and seen through the copy of
# release 1.4, which make builds again from them
[[fault]]
patch = "tests/faults/sram_read_on_write_address.patch"
build = "make r14-source"
fails = "bench"

[[fault]]
name = "transmit_valid_without_reset"
patch = "tests/faults/tx_valid_without_reset.patch"
command = "make r14-four-state"
says = "FOUR-STATE FAIL"

# Release 1.4 stitches its own chains in its placement, before the spares.
[[fault]]
name = "scan_chain_short_by_one"
patch = "tests/faults/scan_chain_short_by_one.patch"
build = "make r14-place"
needs = ["build/r14/base/6_place.v"]
command = "make r14-scan-shift R14_SCAN_NETLIST=build/r14/base/6_place.v"
says = "SCAN-SHIFT FAIL"

# A tie net of the RELEASE field cut from its gate, whose input then takes
# the constant, as folding in synthesis would leave it
[[fault]]
name = "release_field_folded"
build = "python3 tests/faults/release_field_folded.py build/r14/synth/router.v"
needs = ["build/r14/synth/router.v"]
command = "python3 scripts/check_release_field.py build/r14/synth/router.v --value 0x14"
says = "RELEASE FIELD FAIL"
