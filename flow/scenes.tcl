# Every mode at ss, tt and ff, with propagated clocks
# The SDCs count port budgets from the tree's mean arrival once clock_tree_built is set.
set ::clock_tree_built 1

set sram_library [[lindex [get_libs *sram*] 0] name]
dict for {corner lib} $corner_libs {
    if {$lib ne $slow_lib} { read_liberty $lib }
}
dict for {mode sdc} $mode_sdcs { read_sdc -mode $mode $sdc }
dict for {mode sdc} $mode_sdcs {
    dict for {corner lib} $corner_libs {
        define_scene ${mode}_$corner -mode $mode -liberty [list [file rootname [file tail $lib]] $sram_library]
    }
}
set_mode func
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
