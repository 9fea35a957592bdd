# Tool commands of the flow. Every other make file and script names these
# variables only, so that a tool can be replaced in this one place.

SYNTH    ?= gatesyn
PNR      ?= laypnr
SIM      ?= poppy
EQUIV    ?= eqcheck
# Placement, tree, repair and routing give another layout on another thread
# count, so the count that built the signed-off layout is pinned here and an
# environment variable can't change it. Only make's command line overrides it.
THREADS  = 8

include tools/synth.mk
include tools/layout.mk
include tools/route.mk
include tools/sim.mk
include tools/views.mk
include tools/paths.mk
include tools/eco.mk
include tools/grade.mk
include tools/d512.mk
include tools/d512_tests.mk
