# ============================================================================
# mtr_top_synth_keep.tcl
# Registers behind kept wires kept in synthesis
# ============================================================================

# A keep attribute in the RTL lands on the wire only, and opt_merge still
# merges equal flip-flops behind it (the four off_apply strobes became one
# in run t5). The attribute is copied to the flip-flops that drive such wires.
setattr -set keep 1 t:\$*dff* w:* a:keep %i %ci1 %i
