# Tools of the flow and their options

THREADS ?= 4

# synthesis
SYNTH ?= gatesyn
SYNTH_CMD = $(SYNTH) tools/synth.tcl
SYNTH_SCRIPT = tools/synth.tcl

# place and route
PNR ?= laypnr
PNR_CMD = $(PNR) -exit -no_init
PNR_HOOKS_FILE = tools/pnr_hooks.tcl
export PNR_HOOKS := $(abspath $(PNR_HOOKS_FILE))

# pictures; the place-and-route tool draws none
IMAGE_CMD = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

# equivalence
EQCHECK ?= eqcheck
EQUIV_SCRIPT = tools/equiv.sh

# simulator
SIM ?= poppy
