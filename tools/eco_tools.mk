# ----------------------------------------------------------------------------
# eco_tools.mk  Router hooks of the ECO's layout scripts
# ----------------------------------------------------------------------------

ECO_HOOKS := tools/eco_hooks.tcl
export ECO_HOOKS
