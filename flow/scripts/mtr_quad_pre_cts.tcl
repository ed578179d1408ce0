# ============================================================================
# mtr_quad_pre_cts.tcl
# SRAM clock pins held out of the tree
# ============================================================================

# The tree builder gives macro clock pins a tree of their own, which clocked
# the SRAMs 0.4 ns before the clk_half registers (run q6). Their clock pins
# leave the net here and join the register tree after it is built.
set ::mtr_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MTR_SRAM)} {
        continue
    }
    foreach name {A_CLK B_CLK} {
        set iterm [$inst findITerm $name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend ::mtr_sram_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 941 "[llength $::mtr_sram_clocks] SRAM clock pins held out of the tree"
