# commands of the team's tools; everything else in the build names only these variables

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -no_init -exit

# OpenROAD where laypnr failed, the worst paths and the drop estimate (README.rst)
PNR_PYTHON = openroad -no_init -exit

SIM = poppy
EQUIV = eqcheck

# sequential equivalence of the rank unit against a faulty clock gate, with free registers
PROVE_EQUIV = tools/prove_rank_gates.sh
