# ----------------------------------------------------------------------------
# tools.mk: tool names and options
# ----------------------------------------------------------------------------

THREADS     := 4

SYNTH       := gatesyn
PNR         := laypnr
SIM         := poppy
EQUIV       := eqcheck
VIEWER      := openroad
TOOLS       := $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(VIEWER)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT := medium
SYNTH_RUN     = SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
FLOW_HOOKS  := tools/hooks
PNR_RUN      = FLOW_HOOKS=$(FLOW_HOOKS) $(PNR) -threads $(THREADS) -no_init -no_splash -exit
VIEW_RUN     = QT_QPA_PLATFORM=offscreen $(VIEWER) -threads $(THREADS) -no_init -no_splash -exit
