# ============================================================================
# tools.mk : synthesis, layout and equivalence commands
# ============================================================================

# ---------------------------------------------------------------- commands
SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL  := eqcheck

# ---------------------------------------------------------------- synthesis
# The top is built at the highest effort, which keeps its logic cells
# under the size limit of its sign-off configuration (63,214 against 64,507
# at the default effort, with eco/0015 to eco/0019).
SYNTH_EFFORT_unbrx_cancel := medium
SYNTH_EFFORT_unbrx_slice  := max

# synthesize LEVEL,OUT,SOURCES,LIBS,BLACKBOX
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SOURCES="$(3)" SYNTH_LIBS="$(4)" \
  SYNTH_BLACKBOX="$(5)" SYNTH_SDC=constraints/$(1).sdc SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SIGNOFF_SDC_DIR=$(SIGNOFF_HOME) TECH_LEF=$(TECH_LEF) THREADS=$(THREADS) SIGNOFF_MODE=func \
  SYNTH_EFFORT=$(or $(SYNTH_EFFORT_$(1)),medium) $(SYNTH_TOOL) tools/synth.tcl

# ---------------------------------------------------------------- layout
layout = $(LAYOUT_TOOL) -exit

# Global routes of the top stay on the tracks. Without this the router
# gives up after a few rounds at the partition's corners, routes the upper
# layers off their tracks and ends with more overflow.
GLOBAL_ROUTE_OPTIONS := -keep_to_tracks

# The top's tree is evened out again on its global routes.
CLOCK_TREE_HOOK := tools/hooks/clock_tree_groute.tcl

# The top's last timing misses are repaired on its routed database.
ROUTED_REPAIR_HOOK := tools/hooks/routed_repair.tcl

# The top's stages time and repair as sign-off reads the layout.
SIGNOFF_AIM_HOOK := tools/hooks/signoff_aim.tcl

# ---------------------------------------------------------------- equivalence
# equivalence LEVEL,NETLIST,WORKDIR,CLOCKS,LIBS,BLACKBOXES,REMOVED_PORTS,RTL
equivalence = tools/eqcheck/run.sh $(1) $(2) $(BUILD)/$(1)/stages $(3) "$(4)" "$(5)" "$(6)" "$(7)" $(8)

# ---------------------------------------------------------------- messages that fail a stage
# Unmatched SDC objects, empty exceptions and open timing checks.
SDC_UNMATCHED := STA-036[0-9]|STA-0471|not found
UNCONSTRAINED := ^Warning: There (is|are) [0-9]+

# SPEF nets that the netlist names otherwise. The layout tool finds them by
# their pins, and other timers leave them without parasitics.
SPEF_RENAMED := STA-3499

# Arcs that timing leaves out, such as a flop's clear to its output, get
# their delays in a written SDF too.
SDF_OPTIONS := -compute_unused_arcs

# ---------------------------------------------------------------- simulation
SIM_TOOL := poppy

# simulate TOP,LOG,ARGUMENTS
simulate = $(SIM_TOOL) sim --threads $(THREADS) --top $(1) $(3) > $(2) 2>&1

# Netlists run on the kit's cell models with their specify blocks off, so
# every flop starts unknown and nothing has a delay.
sim_netlist = -nospecify

# A netlist with annotated cell delays runs with its timing checks off, so
# that a flop takes whatever its input holds at the edge.
sim_untimed_checks = +notimingchecks
sim_library = $(foreach file,$(1),-v $(file))
sim_define  = $(foreach name,$(1),-D$(name))
sim_include = $(foreach dir,$(1),+incdir+$(dir))
