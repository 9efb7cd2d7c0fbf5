# ----------------------------------------------------------------------------
# scan.tcl  Every flop swapped for its scan twin
# ----------------------------------------------------------------------------

source flow/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# The twin keeps the flop's name and nets. Scan data reads the flop's own Q
# until the chains are stitched, so the twin holds its value when shifted.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    if {$twin eq "NULL"} {
        error "scan: no master [dict get $scan_twins $master_name]"
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    if {![dict exists $nets Q]} {
        dict set nets Q [odb::dbNet_create $block "$name.scan_q"]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect [dict get $nets Q]
    incr swapped
}

# No plain flop left
set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain > 0} {
    error "scan: $plain flops left without a scan twin"
}
puts "scan: $swapped flops swapped for scan flops"

flow_save 2_4_scan
