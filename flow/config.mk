# ============================================================================
# config.mk    flow settings of dundeen_cbc
# ============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Run control
# ----------------------------------------------------------------------------

FLOW_THREADS ?= 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT first: it gives the flip-flops and the clock buffers (SDFHx1 clock-to-output of the budgets).
FLOW_VT       ?= LVT RVT SLVT
FLOW_MACROS   ?= fakeram_256x64 fakeram7_128x64
TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Delay target of abc in ps: the 680 ps of logic and wire budgeted for a
# register path, less 80 ps for the wire that abc does not see.
SYNTH_DELAY_PS   ?= 600
# Vt flavours that abc maps to. SLVT is left to timing repair.
SYNTH_VT         ?= LVT RVT
# Scan flops are swapped in after the floorplan, and clock gates come from cbc_clock_gate.
SYNTH_DONT_USE   ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
# Parameters of the top, as NAME=VALUE.
SYNTH_PARAMETERS ?=

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

CORE_UTILIZATION ?= 0.54
CORE_ASPECT      ?= 1.7
# Core inset from the die edge in um, room for the pins' access and the edge taps.
CORE_MARGIN      ?= 1.08
# Row keep-out around each macro in um: pin access on M4 and the macro grid's straps.
MACRO_HALO       ?= 2.16
# East strip free of macros for the clock entry and the test wiring.
EAST_STRIP       ?= 10.0
# Taps 25 um apart keep every cell inside the kit's 30 um well-tap rule.
TAP_DISTANCE     ?= 25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Output of the MBIST select register, held by case analysis in func.sdc and mbist.sdc.
# A register that drives an output port takes the port's name.
MBIST_SELECT_PIN ?= u_mbist.select_reg/QN

# Reset synchronizers stay unscanned, as do the TAP's asynchronously reset flops.
SCAN_SKIP ?= *reset_stage*

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

# Global placement needs a density of 0.53 for these cells in the free area.
# A target of 0.58 left it too little room, and its Nesterov steps diverged near
# an overflow of 0.2. 0.65 is the placer's own figure for 80% use of the free area.
PLACE_DENSITY      ?= 0.65
# M1 carries the cell pins and M8 and M9 carry power only.
SIGNAL_LAYERS      ?= M2-M7
# Clock nets stay off the crowded lower layers.
CLOCK_LAYERS       ?= M4-M7
# Setup margin in ps kept by repair for the clock tree and extraction to come.
SETUP_SLACK_MARGIN ?= 20
# Percent of the violating endpoints that setup repair works on. At 0 it takes
# only the worst one, which moves as paths are mended.
SETUP_REPAIR_TNS   ?= 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT clock cells: trunk, root and quadrant buffers, register taps, the
# buffers beside the clock gates, leaves, macro buffers and delay cells. The
# clock gates become LVT too. CTS_BUFFERS serve the tree builder for tck.
CTS_TRUNK_BUFFER      ?= BUFx24_ASAP7_75t_L
CTS_ROOT_BUFFER       ?= BUFx24_ASAP7_75t_L
CTS_QUADRANT_BUFFER   ?= BUFx24_ASAP7_75t_L
CTS_TAP_BUFFER        ?= BUFx16f_ASAP7_75t_L
CTS_GATE_DRIVE_BUFFER ?= BUFx16f_ASAP7_75t_L
CTS_LEAF_BUFFER       ?= BUFx12_ASAP7_75t_L
CTS_MACRO_BUFFER      ?= BUFx8_ASAP7_75t_L
CTS_DELAY_BUFFER      ?= BUFx2_ASAP7_75t_L
CTS_GATE_CELL         ?= ICGx2_ASAP7_75t_L
CTS_BUFFERS           ?= BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# Layers of the trunk, root and quadrant nets at global routing
CLOCK_TRUNK_LAYERS    ?= M6-M7
# y in um of the line between the bank rows and the lane rows, which splits
# the die into quadrants with the middle column
CTS_ROW_SPLIT         ?= 88
# Registers per leaf at most, and the leaf's width and height at most in um
CTS_CLUSTER_SIZE      ?= 32
CTS_CLUSTER_DIAMETER  ?= 24
# Leaves per register tap or mid buffer, and the group's span in um
CTS_TAP_FANOUT        ?= 10
CTS_TAP_SPAN          ?= 50
# Leaves that a clock gate's buffer drives without mid buffers
CTS_GATE_FANOUT       ?= 8
# Clock gates and macro buffers per gate quadrant buffer
CTS_GATE_TAP_FANOUT   ?= 14
# Balance: rounds at most, and the lag in ps that earns a delay buffer
CTS_BALANCE_ROUNDS    ?= 6
CTS_BALANCE_STEP      ?= 15
# A leaf whose registers see more clock slew than this in ps at SS on the
# global routes is split in two. It is about 45 ps at TT, 15 ps under the
# sign-off bar, for what the detailed route adds.
CLOCK_LEAF_SLEW_PS    ?= 50
# Hold margin in ps over both corners, for the difference between the flow's
# parasitics and sign-off's extraction.
HOLD_SLACK_MARGIN   ?= 15
# Hold buffers allowed, in percent of the instances
HOLD_BUFFER_PERCENT ?= 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's capacity that the global router leaves free
ROUTE_ADJUSTMENT   ?= 0.25
# Setup margin in ps kept by repair at global routing, for extraction to come
ROUTE_SETUP_MARGIN ?= 10
# Percent of the violating endpoints repaired at global routing. Few are left
# by then, so all of them are taken.
ROUTE_REPAIR_TNS   ?= 100
# Detailed routing passes at most
ROUTE_ITERATIONS   ?= 64

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# OpenRCX with the kit's rules at each corner, as sign-off extracts. ASAP7
# has one rule set, so one extraction serves both corners.
EXTRACT_RULES_SS ?= $(PLATFORM_DIR)/rcx_patterns.rules
EXTRACT_RULES_FF ?= $(PLATFORM_DIR)/rcx_patterns.rules
# Ohms per cut for each via layer, the values that sign-off sets
EXTRACT_VIA_OHMS ?= V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------

# Rounds of edits and incremental routing at most. The stage fails when the
# targets are still missed after the last one.
ECO_ROUTE_ROUNDS   ?= 5
# Targets in ps on the flow's extraction, which equals sign-off's: setup at
# SS and hold at SS and FF in func, mbist and shift, with no pin over its slew
# or capacitance limit
ECO_SETUP_TARGET   ?= 2
ECO_HOLD_TARGET    ?= 2
# Setup margin in ps of the edits on failing paths, and of the Vt swaps of
# the eco stage. Paths within 10 ps of failing are taken, as in the fifth
# round of the hand-run ECO.
ECO_SETUP_MARGIN   ?= 10
# Rounds of Vt swaps of the eco stage at most
ECO_ROUNDS         ?= 6
# Hold margin in ps over both corners and every mode, the delay in ps counted
# for each hold buffer, and the buffer
ECO_HOLD_MARGIN    ?= 10
ECO_HOLD_DELAY_PS  ?= 10
ECO_HOLD_BUFFER    ?= BUFx2_ASAP7_75t_R
# Buffer after a driver that has no larger drive, such as a flop, on a net over
# its slew limit
ECO_SLEW_BUFFER    ?= BUFx4f_ASAP7_75t_L
# On a path within ECO_SETUP_MARGIN of failing, a load that its wire delays by
# more than ECO_SETUP_WIRE_PS at SS gets a buffer of its own beside its
# driver, which then drives the long wire with a fast edge. 0 leaves the edit
# out.
ECO_SETUP_WIRE_PS  ?= 8
ECO_SETUP_BUFFER   ?= BUFx4f_ASAP7_75t_SL
# Slew in ps above which a pin's driver gets an edit, at either corner. The
# kit's limit is 320 ps. Every round that routed the die again put pins that
# had met the limit over it (runs/r14_clean.rst, section 6).
ECO_SLEW_PLAN_PS   ?= 290
# Clock slew in ps at SS above which a leaf driver moves to its registers.
# Sign-off's limit is 60 ps at TT, and slews at SS came out only 7% above
# those at TT on some leaf nets.
ECO_CLOCK_SLEW_PS  ?= 62
# Nets that a routed round routes again in detail: touched (the nets of
# edited cells; should the router stop on a pin without access point,
# DRT-1231, every net is routed again) or all (every wire is taken and each
# net is routed from its global route, as in the route stage). Routing all
# took 71 to 81 minutes a round and moved the slews and slack of nets that the
# round had not edited (runs/r14_clean.rst, section 6).
ECO_REROUTE        ?= touched
# Cell pins whose nets a touched round also routes again, as MASTER_PATTERN/PIN.
# The router stopped with DRT-1231 on the route stage's database read back
# with no edit, and on a round's database, each time on an SE or SI pin of
# SDFHx1, whose pins D, SE and SI have an M2 shape in the kit; with the wires
# of those nets taken, round 2's edits routed past every such pin
# (runs/r14_clean.rst, section 11). Empty takes none.
ECO_REROUTE_PINS   ?= SDFH*/D SDFH*/SE SDFH*/SI

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# Stage whose database is filled and written out as the final one: route,
# eco or eco_route
FINAL_FROM ?= eco_route
# Fillers of each Vt, since a gap takes the implant of the cells beside it.
# Decaps placed after routing can break spacing to the wires, and they do
# nothing for static drop.
FILL_CELLS ?= $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
# Cells without a layout in the kit, left empty in the GDS
GDS_ALLOW_EMPTY ?= fakeram.*
