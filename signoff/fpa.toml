include = "signoff/fpa.limits.toml"
design = "design.json"
# The bench run test=stamp_wrap simulates 9 ms (8.4 million cycles). The gate simulation of the
# final netlist runs 1.1 to 1.5 us of it a second on this machine, against about 17 us on the
# synthesized netlist, so each of its four starts takes 100 to 150 minutes against 20 at patience 1.
patience = 10

[files]
synth = "build/flow/fpa/1_synth.v"
odb = "build/flow/fpa/final.odb"
gds = "build/flow/fpa/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fpa.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpa.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after detailed placement, so scan_in is read and scan_out driven only in the laid-out netlist"

# CROSSINGS
# The register handshake is the only crossing (architecture, clocks and resets). Every reg_ input
# is registered in reg_clk flops at the west pins first.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.first_stage_reg"]
reason = "the core reset is asynchronous at the pin and passes through a two-flop reset synchronizer in core_clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_regs.u_port_reset_sync.first_stage_reg"]
reason = "the register port's reset is asynchronous at the pin and passes through a two-flop reset synchronizer in reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_pin_reg", "u_regs.core_ack_reg"]
reason = "the request level (reg_clk to core_clk) and the acknowledge level (core_clk to reg_clk) of the register handshake each pass through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.addr_pin[*]_reg", "u_regs.we_pin_reg", "u_regs.wdata_pin[*]_reg"]
reason = "address, write enable and write data are held in reg_clk flops while the request is up, and the core side takes them only once the synchronized request has arrived"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata[*]_reg"]
to = ["reg_rdata[*]_reg"]
reason = "the core holds the read data until the access ends, and the port loads reg_rdata only on the rising edge of the synchronized acknowledge"

# NETLIST EXCEPTIONS
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every writable register is 16 bits wide or narrower, so the upper half of the write data is ignored as the register map states"

[[allow]]
what = "constant_output"
names = ["net_tx_data[70]", "net_tx_data[71]", "net_tx_data[72]", "net_tx_data[73]", "net_tx_data[74]", "net_tx_data[75]", "net_tx_data[76]", "net_tx_data[77]", "net_tx_data[78]", "net_tx_data[79]", "net_tx_data[80]", "net_tx_data[81]", "net_tx_data[82]", "net_tx_data[83]", "net_tx_data[84]", "net_tx_data[85]", "net_tx_data[86]", "net_tx_data[87]", "net_tx_data[88]", "net_tx_data[89]", "net_tx_data[90]", "net_tx_data[91]", "net_tx_data[92]", "net_tx_data[93]", "net_tx_data[94]", "net_tx_data[95]", "net_tx_data[96]", "net_tx_data[97]", "net_tx_data[98]", "net_tx_data[99]", "net_tx_data[100]", "net_tx_data[101]", "net_tx_data[102]", "net_tx_data[103]", "net_tx_data[104]", "net_tx_data[105]", "net_tx_data[106]", "net_tx_data[107]", "net_tx_data[108]", "net_tx_data[109]", "net_tx_data[110]", "net_tx_data[111]", "net_tx_data[112]", "net_tx_data[113]", "net_tx_data[114]", "net_tx_data[115]", "net_tx_data[116]", "net_tx_data[117]", "net_tx_data[118]", "net_tx_data[119]", "net_tx_data[120]", "net_tx_data[121]", "net_tx_data[122]", "net_tx_data[123]", "net_tx_data[124]", "net_tx_data[125]", "net_tx_data[126]", "net_tx_data[127]"]
reason = "a broadcast flit needs 70 of the link's 128 bits, so bits [127:70] are reserved and driven low, as the interface specification's broadcast flit format states"
