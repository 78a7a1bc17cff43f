include = "signoff/ebla_xmc.limits.toml"
design = "design.json"

# Both clocks come from one source, and every register clock edge is a core clock edge
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/ebla_xmc/1_synth.v"
odb = "build/ebla_xmc/6_final.odb"
gds = "build/ebla_xmc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The flow reads run-time copies of the memory LEFs that give every input pin an
# antenna gate area, so that antenna repair sees the nets into the macros.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["sim/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["sim/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after placement, so the synthesized netlist leaves these ports unconnected"

# AXI4-Lite responses are OKAY (00) or SLVERR (10), so bit 0 of each is 0, and
# addresses are byte addresses of 32-bit registers whose bits 1:0 are ignored
# (interface description, Registers)
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, never EXOKAY or DECERR, so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32 bits wide at word addresses, and bits 1:0 of a byte address are ignored"

[power]
workload = "test=workload"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the memory views limit these pins to 0.04 ns, which no cell meets at the slow corner, so they are held to the SDC's limit of the design"
