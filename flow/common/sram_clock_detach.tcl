# ============================================================================
# sram_clock_detach.tcl : SRAM clock pins off the net before the tree
# ============================================================================

# The tree builder would put every SRAM on a macro tree of its own, clocked
# well before the registers that feed it. Each SRAM clock pin is taken off
# its net here and hung on the register tree of the same clock after the
# tree is built. The driver of each net is kept, because the tree builder
# renames and splits the net itself.
set ::sram_clock_pins {}

foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "sram_clock_detach: [$inst getName] has no clock net"
    }
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    if {$driver eq {} && [llength [$net getBTerms]] == 0} {
        error "sram_clock_detach: clock net [$net getName] has no driver"
    }
    lappend ::sram_clock_pins [list [$inst getName] [$net getName] $driver]
    $pin disconnect
}

puts "sram_clock_detach: [llength $::sram_clock_pins] SRAM clock pins taken off their nets"
