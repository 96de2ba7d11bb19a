# modes of the 1.125 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/mdd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdd_shift.sdc"]
