# functional and scan shift modes with the core clock at 667 ps

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "667" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
