# Tool commands of the flow. Every other make file and script names these
# variables only, so that a tool can be replaced in this one place.

SYNTH    ?= gatesyn
PNR      ?= laypnr
SIM      ?= poppy
EQUIV    ?= eqcheck
THREADS  ?= 4

include tools/synth.mk
include tools/layout.mk
include tools/route.mk
include tools/sim.mk
include tools/views.mk
include tools/paths.mk
