# Scan flip-flop swap

source flow/settings.tcl
read_db $flow_dir/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_equivalent {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no net scan_en"
}

# Replace every flip-flop by its scan twin under the same name. The scan
# input loops back from the flip-flop's own output until the chains are
# stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $scan_equivalent [$master getName]]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_equivalent [$master getName]]] ${name}_scan]
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$pin isSpecial]} {
            [$twin findITerm [[$pin getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_enable
    [$twin findITerm SCD] connect [[$twin findITerm Q] getNet]
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}

# Stop if any plain flip-flop is left
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdf* [$master getName]] \
        && ![string match *gcp* [$master getName]] && ![string match sg13g2_dl* [$master getName]]} {
        puts "scan: [$inst getName] is a plain [$master getName]"
        incr plain
    }
}
puts "scan: $swapped flip-flops swapped to scan flip-flops"
if {$plain} {
    error "scan: $plain flip-flops without a scan twin"
}

write_db $flow_dir/scan.odb
write_def $flow_dir/scan.def
