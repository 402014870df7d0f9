# Operating modes of releases 1.0 to 2.1

[[mode]]
name = "func"
sdc = ["constraints/mpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpu_shift.sdc"]
