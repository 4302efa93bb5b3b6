# Scan swap: every DFFHQN becomes the SDFH of the same size and threshold

source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# The scan enable port drives every scan flop, and placement buffers it.
set enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_\w+)$} $name -> size flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFH$size$flavour]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable
    $scan setDoNotTouch $dont_touch
    incr swapped
}
global_connect
puts "scan swap: $swapped flops"

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left} {
    error "$left flip-flops have no scan twin"
}

save_stage scan_swap
