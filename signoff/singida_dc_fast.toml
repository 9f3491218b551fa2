include = ["signoff/singida_dc_fast.limits.toml", "signoff/singida_dc.common.toml"]

# design.json with the clock periods of the fast grade, written from it and
# the grade table by make fast-design.
design = "signoff/singida_dc_fast.design.json"

# MODES
# The same SDC files as the base grade, each reading the fast column of the
# grade table.
[[mode]]
name = "func"
sdc = ["constraints/singida_dc_func.sdc"]
vars = { GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/singida_dc_shift.sdc"]
vars = { GRADE = "fast" }

[[mode]]
name = "capture"
sdc = ["constraints/singida_dc_capture.sdc"]
vars = { GRADE = "fast" }
