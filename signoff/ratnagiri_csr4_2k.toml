# Sign-off configuration of the four-channel derivative with 2 KB dechirp memories, a flat
# block with eight SRAMs; the specification's limits come from its own locked file.
include = "signoff/ratnagiri_csr4_2k.limits.toml"
design = "designs/ratnagiri_csr4_2k.json"

# The configuration's flow has a build folder of its own; a trial layout in another folder is
# judged with -D flow=FOLDER. The cell inside the files keeps the derivative's name.
# The outline fixed at this configuration's RTL freeze: a core of 2669.38 x 1923.04 um in a
# die of 2689.62 x 1944.80 um (5,230,773 um2).
[[goal]]
figure = "die_area_um2"
max = 5230800

[vars]
flow = "build/flow4_2k"

[files]
synth = "$flow/synth/ratnagiri_csr4.v"
def = "$flow/finish/ratnagiri_csr4.def"
gds = "$flow/finish/ratnagiri_csr4.gds"

[[mode]]
name = "func_a"
sdc = ["constraints/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The forwarded core clock, against which the result stream is timed in the functional modes,
# takes the uncertainty of the sample clock that it carries.
[[timing.clock]]
name = "res_clk"
modes = ["func_a"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "res_clk"
modes = ["func_b"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.469]

# The run-time views that the layout was made with, for each SRAM master: the LEF gives the
# SRAM inputs an antenna gate area, which the kit's lacks, and the Liberty, the kit's typical
# view, gives the address and mask pins 0.5 ns of slew, the view's own limit on its other
# inputs, in place of the 0.04 ns that no cell of the kit drives. Those pins are judged
# against that 0.5 ns.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = "$flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib"

# Scan is stitched after placement; the RTL carries the ports with the outputs tied low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Lockup latches that the stitching adds where a chain passes between the core and
# register clock trees
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on the scan chains, open while the feeding flop's clock is low, so that the later tree takes the bit half a period late in shift"

# Old history must not reach a run's first frames: only a start with random SRAM contents
# shows it, so the random-start off-bin run must fail on this fault.
[[fault]]
patch = "tests/faults/s3_old_history.patch"
fails = "bench"

# Clock-domain crossings

# Levels into two-flop synchronizers: the mux's enables and hand-over tokens between the
# sample clocks, the rate select from the register port, and the register port's four-phase
# request and acknowledge.
[[crossing]]
scheme = "synchroniser"
from = ["u_clk_ctrl.en_a", "u_clk_ctrl.en_b", "u_clk_ctrl.token_a", "u_clk_ctrl.token_b", "u_regs.u_core.xfer_ack", "u_regs.u_host.sel_b", "u_regs.u_host.xfer_req"]
reason = "each is a level that changes once per hand-over or transfer and is held until the other side answers"

# Resets are asserted at once and released through a reset synchronizer in each domain.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clk_ctrl.u_core_rst.stage1", "u_clk_ctrl.u_core_rst.stage2", "u_clk_ctrl.u_rst_a.stage1", "u_clk_ctrl.u_rst_a.stage2", "u_clk_ctrl.u_rst_b.stage1", "u_clk_ctrl.u_rst_b.stage2"]
reason = "the core reset pin, released on core_clk and on each side of the clock mux"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_clk_ctrl.u_reg_rst.stage1", "u_clk_ctrl.u_reg_rst.stage2", "u_clk_ctrl.u_reg_core_rst.stage1", "u_clk_ctrl.u_reg_core_rst.stage2"]
reason = "the register-port reset pin, released on the register clock and, for the core side of the register crossing, on core_clk"

# Words of a register transfer, held still from before the request is raised until the
# acknowledge has come back, and taken only after the synchronized request or acknowledge.
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_host.xfer_addr", "u_regs.u_host.xfer_we", "u_regs.u_host.xfer_wdata"]
to = ["u_regs.u_core.cb_addr", "u_regs.u_core.cb_we", "u_regs.u_core.cb_wdata", "u_regs.u_core.cb_req"]
reason = "address, direction and write data of a transfer, held by the four-phase handshake and taken by the core after its synchronized request, where the direction also decides whether the bus cycle starts at once"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.xfer_rdata"]
to = ["u_regs.u_host.reg_rdata"]
reason = "read data of a transfer, held by the core until the request falls and taken by the register port after its synchronized acknowledge"
