# Faults of the project's own checks on the slice

# Sign-off plants each fault in a copy of the project, which holds the
# flow's databases but keeps only report.json of each sign-off run, so these
# faults damage the final database and not the sign-off outputs.

# Shift simulation, with one flop's scan enable tied low
[[fault]]
name = "scan_enable_stuck"
build = "DATABASE=build/qm_slice/final.odb openroad -threads 2 -no_init -exit tests/cases/scan_enable_stuck.tcl"
command = "LEVELS=qm_slice CHECK_THREADS=2 make -f flow/checks.mk check-scan"
says = "FAIL scan qm_slice: "
needs = ["build/qm_slice/final.odb"]

# Macro margin, with every macro arc three times as slow
[[fault]]
name = "slow_macros"
build = "cat tests/cases/slow_macros.sdc >> constraints/qm_slice/func.sdc"
command = "DATABASE=build/qm_slice/final.odb CHECK_THREADS=2 make -f flow/checks.mk check-macro-margin"
says = "FAIL macro_margin "
needs = ["build/qm_slice/final.odb"]

# SLVT share, with every cell swapped to SLVT
[[fault]]
name = "slvt_everywhere"
build = "DATABASE=build/qm_slice/final.odb openroad -threads 2 -no_init -exit tests/cases/swap_to_slvt.tcl"
command = "LEVELS=qm_slice CHECK_THREADS=2 make -f flow/checks.mk check-slvt"
says = "FAIL slvt qm_slice has"
needs = ["build/qm_slice/final.odb"]

# Outline, with the die cut to a square
[[fault]]
name = "square_slice"
build = "DATABASE=build/qm_slice/final.odb openroad -threads 2 -no_init -exit tests/cases/square_die.tcl"
command = "LEVELS=qm_slice CHECK_THREADS=2 make -f flow/checks.mk check-outline"
says = "FAIL outline qm_slice aspect"
needs = ["build/qm_slice/final.odb"]
