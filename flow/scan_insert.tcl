# =============================================================================
# scan_insert.tcl
# Replacement of plain flip-flops by scan flip-flops
# =============================================================================

# Every DFFHQNxN becomes the SDFHxN of the same flavour. Both have only QN,
# so D, CLK and QN keep their nets. SE goes to scan_en now and SI is joined
# when the chains are stitched after global placement. The reset
# synchronizers' asynchronous flops (DFFASRHQN) are left as they are.

set block    [ord::get_db_block]
set scan_en  [[$block findBTerm scan_en] getNet]
set replaced 0
set kept     {}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
            dict incr kept $master_name
        }
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan_insert: no scan twin for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr replaced
}

puts "scan_insert: $replaced flip-flops replaced by scan flip-flops"
dict for {master_name count} $kept {
    puts "scan_insert: $count $master_name left without scan"
}
