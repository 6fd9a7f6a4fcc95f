include = ["signoff/rx_lane_allocator.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# The bench compiles for about ten minutes at full size, past the default time-outs
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func/clocks.sdc", "constraints/func/ports.sdc", "constraints/func/exceptions.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/clocks.sdc", "constraints/shift/ports.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Marker times past bit 23 of the word time, 3.36 million ck_lane cycles after
# the lane reset. The run takes about 57 s on the RTL, more than the 40 s that
# the twelve runs of design.json share.
[[extra_bench]]
top = "rx_lane_allocator_tb"
files = ["tb/reference_model.sv", "tb/rx_lane_allocator_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=time_wrap"]

# Faults in the behaviours that the interface settles, each caught by one run
[[fault]]
patch = "tests/faults/lane_number_follows_markers.patch"
fails = "bench:run/test=port_move"

[[fault]]
patch = "tests/faults/map_write_restarts_every_port.patch"
fails = "bench:run/test=map_bounce"

[[fault]]
patch = "tests/faults/late_slot_release.patch"
fails = "bench:run/test=markers"

[[fault]]
patch = "tests/faults/late_spacing_refresh.patch"
fails = "bench:run/test=skew"

[[fault]]
patch = "tests/faults/slow_accept_after_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/early_accept_after_response.patch"
fails = "bench:run/test=registers"

# Each breaks one of the two bounds to fec_valid and leaves their sum met
[[fault]]
patch = "tests/faults/late_locked_view.patch"
fails = "bench:run/test=port_move"

[[fault]]
patch = "tests/faults/slow_settle.patch"
fails = "bench:run/test=port_move"

# Each puts back one fault of the marker grid or the sweep
[[fault]]
patch = "tests/faults/marker_times_on_accept_one_fold.patch"
fails = "bench:run/test=fine_depth"

[[fault]]
patch = "tests/faults/marks_from_pattern.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/sweep_in_free_slots_only.patch"
fails = "bench:run/test=context_pipeline"

[[fault]]
patch = "tests/faults/one_fold.patch"
fails = "bench:run/test=fine_depth"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after global placement"

# Outputs that no map or access can change
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of every response is 0"

[[allow]]
what = "constant_output"
names = ["fec_port[0]", "fec_port[1]", "fec_port[2]", "fec_port[4]", "fec_port[5]", "fec_port[6]", "fec_port[8]", "fec_port[11]", "fec_port[12]", "fec_port[13]", "fec_port[16]", "fec_port[18]"]
reason = "fec_port gives each output lane the first lane of its port, and ports start on aligned groups, so these bits are 0 under every map"

# Inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words, and the two byte-address bits are ignored"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot"]
reason = "protection attributes are ignored: every register is open to every access"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_port_align.u_axi_slave.request", "u_port_align.u_axi_bridge_half.acknowledge", "u_port_align.u_axi_bridge_half.half_ready"]
reason = "toggle handshake of the AXI bridge between aclk and ck_half; each toggle passes a two-flop synchronizer before it is used"

[[crossing]]
scheme = "qualified"
from = ["u_port_align.u_axi_slave.access_address", "u_port_align.u_axi_slave.access_data", "u_port_align.u_axi_slave.access_strobe", "u_port_align.u_axi_slave.access_write"]
reason = "held in aclk from the request toggle until the acknowledge returns, and used in ck_half only after the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_port_align.u_axi_bridge_half.response_data", "u_port_align.u_axi_bridge_half.response_error"]
reason = "held in ck_half from the acknowledge toggle until the next request, and loaded in aclk only after the synchronized acknowledge toggles"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins into the reset synchronizers of their domains"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_quarter_sync.released"]
modes = ["func"]
reason = "the lane reset's ck_quarter release flag enters the aclk domain through the lane_axi reset synchronizer"
