include = ["signoff/singida_dc.limits.toml", "signoff/singida_dc.common.toml"]
design = "design.json"

# MODES
# Capture is a test mode of its own (test_mode 1, scan_en 0, clk_scan on every
# tree), in which hold on the crossings is timed. Each mode names the base
# grade, so that a GRADE left in the environment cannot change the column of
# the grade table that this configuration reads.
[[mode]]
name = "func"
sdc = ["constraints/singida_dc_func.sdc"]
vars = { GRADE = "base" }

[[mode]]
name = "shift"
sdc = ["constraints/singida_dc_shift.sdc"]
vars = { GRADE = "base" }

[[mode]]
name = "capture"
sdc = ["constraints/singida_dc_capture.sdc"]
vars = { GRADE = "base" }
