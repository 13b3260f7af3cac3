include = ["signoff/butare_jbm.limits.toml", "signoff/butare_jbm.sources.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/butare_jbm.v"
def = "build/flow/5_place.def"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops become scan flops after the floorplan and the chains are stitched by location after placement."
