# ----------------------------------------------------------------------------
# tools.mk : commands of the synthesis, layout and check tools
# ----------------------------------------------------------------------------

SYNTHESIZE   = gatesyn tools/synth.tcl
LAYOUT       = laypnr -no_splash -exit
SIMULATE     = poppy sim
REFERENCE    = gatesyn ref
PROVE        = eqcheck --config
