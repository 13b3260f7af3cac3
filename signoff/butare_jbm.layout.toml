# Layout, checks and listed cases of the one layout, which both sets of limits judge
design = "design.json"

# make signoff runs both configurations side by side, which slows the simulations, so every time-out is doubled.
patience = 2

# The final layout by default; the placed one for the layout checks in CI (-D layout=5_place).
[vars]
layout = "11_final"

[files]
synth = "build/flow/synth/butare_jbm.v"
def = "build/flow/$layout.def"
gds = "build/flow/11_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/butare_jbm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/butare_jbm_shift.sdc"]

# The run-time LEF copies give each input pin a gate area, which the kit's views lack, so that antenna repair sees the macro pins.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "The SRAM views limit address and mask slew to 0.04 ns, below what any cell of the kit drives, so these pins are held to the constraints' 0.5 ns."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "A negative-level lockup latch on the head's clock stands wherever a chain passes from a rising-edge register to a falling-edge one, so that each register shifts its own bit; it is on the scan path only"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "No writable register field of the register map lies above bit 27, so the register port keeps write data bits 27 to 0 only"

# The functional bench holds test_mode low, as functional mode does, so the scan branches of the reset synchronizers are reached only by the scan shift simulation.
[[coverage.exclude]]
module = "reset_sync"
text = ["test_mode ? test_reset_n"]
reason = "test_mode selects the core reset pin only in scan shift, which the functional bench never enters; the scan shift simulation drives it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops become scan flops after the floorplan and the chains are stitched by location after placement."

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_fifo.read_gray", "g_lane[*].u_fifo.write_gray"]
reason = "Each lane FIFO pointer crosses in Gray code into a two-flop synchronizer, so only one bit moves at a time."

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_fifo.entries"]
reason = "A FIFO entry is read only after the synchronized write pointer shows it, and it stays still until the synchronized read pointer frees it."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "The core reset asserts at once and is released through reset synchronizers in every domain that it reaches."

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "The lane reset asserts at once and is released through reset synchronizers in each lane domain, and the core sees it through its own synchronizer."

# The silences run plays silences of exactly two and three sub-windows on every circuit, for the gated silence counts, which the locked runs reach on one circuit only.
[[extra_bench]]
top = "butare_jbm_tb"
files = ["tb/butare_jbm_tb.sv"]
plusargs = ["+test=silences +period_ns=10"]

# The register port's test fault: a read of CIRCUIT[c] that takes its word without waiting for the playout engine's read.
[[fault]]
patch = "tests/faults/y8_read_without_valid.patch"
fails = "bench"

# The lane FIFO full flag's test fault: STATUS[2] set as before but never cleared by a lane reset.
[[fault]]
patch = "tests/faults/full_flag_never_clears.patch"
fails = "bench"

# The sub-window test fault: each slot compared with bit 0 of the sub-window index alone, so a second packet in sub-window slot 2 or 3 sets its extreme in slot 0 or 1.
[[fault]]
patch = "tests/faults/current_subwindow_slot.patch"
fails = "bench"
