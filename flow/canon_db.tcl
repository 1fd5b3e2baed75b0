# Put a database's free lists in a canonical order
#
# OpenDB reuses the slots of destroyed instances, instance terminals and
# nets, last freed first. Timing-driven global placement adds virtual
# buffers and removes them again, and the order in which it removes them
# changes from run to run. The next stage's new cells then take other
# slots, the database's iteration order changes, and the detailed router
# draws other wires. This script, run on its own database outside the
# flow's session, fills every free slot with a dummy object and frees the
# slots again in ascending order, so that the free lists depend only on
# which slots are free. It changes no placed object.
#
# usage: openroad -no_init -exit canon_db.tcl with BEVP_CANON_IN and
#        BEVP_CANON_OUT in the environment; BEVP_CANON_SCALE (default 2)
#        sets how many dummies per live id fill a table, and 0 shows the
#        script failing on a table that it did not use up

set db [odb::dbDatabase_create]
odb::read_db $db $::env(BEVP_CANON_IN)
set block [[$db getChip] getBlock]
set tech [$db getTech]

set scale 2
if {[info exists ::env(BEVP_CANON_SCALE)]} { set scale $::env(BEVP_CANON_SCALE) }

proc max_id {objects} {
    set top -1
    foreach object $objects {
        set id [$object getId]
        if {$id > $top} { set top $id }
    }
    return $top
}

# A library of two masters of its own: one without pins, one with a single pin
set lib [odb::dbLib_create $db bevp_canon $tech]
set zero [odb::dbMaster_create $lib BEVP_CANON_ZERO]
$zero setWidth 54
$zero setHeight 270
$zero setType CORE
$zero setFrozen
set one [odb::dbMaster_create $lib BEVP_CANON_ONE]
$one setWidth 54
$one setHeight 270
$one setType CORE
odb::dbMTerm_create $one A INPUT SIGNAL
$one setFrozen

set count 0
proc new_inst {master} {
    global block count
    incr count
    return [odb::dbInst_create $block $master "bevp_canon_$count"]
}

# OpenDB does not say how many slots a table holds, so each table is
# filled with BEVP_CANON_SCALE times as many dummies as its highest live id, plus 1,000.
# Once the free list is used up, new slots come at the end of the table
# one after another; the last 1,000 ids must be so, or the script stops.
proc check_tail {ids what} {
    set tail [lrange $ids end-999 end]
    set first [lindex $tail 0]
    set i 0
    foreach id $tail {
        if {$id != $first + $i} { error "canon_db: the $what table was not used up" }
        incr i
    }
}

proc by_id {a b} { expr {[$a getId] - [$b getId]} }
proc destroy_by_id {objects destroy} {
    foreach object [lsort -command by_id $objects] { $destroy $object }
}

set inst_before [llength [$block getInsts]]
set iterm_before [llength [$block getITerms]]
set net_before [llength [$block getNets]]

# Take every free instance slot with a pinless dummy
set zeros {}
set ids {}
set n [expr {$scale * [max_id [$block getInsts]] + 1000}]
for {set i 0} {$i < $n} {incr i} {
    set inst [new_inst $zero]
    lappend zeros $inst
    lappend ids [$inst getId]
}
check_tail $ids instance

# Single-pin dummies now take fresh instance slots and every free terminal
# slot; free the terminals in ascending order
set ones {}
set ids {}
set n [expr {$scale * [max_id [$block getITerms]] + 1000}]
for {set i 0} {$i < $n} {incr i} {
    set inst [new_inst $one]
    set id [[lindex [$inst getITerms] 0] getId]
    lappend ones [list $id $inst]
    lappend ids $id
}
check_tail $ids terminal
foreach pair [lsort -integer -index 0 $ones] { odb::dbInst_destroy [lindex $pair 1] }
foreach inst $zeros { odb::dbInst_destroy $inst }

# Every instance slot that is free now was a dummy's: take them all again
# with pinless dummies and free them in ascending order
set free [expr {[llength $zeros] + [llength $ones]}]
set zeros {}
for {set i 0} {$i < $free} {incr i} { lappend zeros [new_inst $zero] }
destroy_by_id $zeros odb::dbInst_destroy

# Nets
set nets {}
set ids {}
set n [expr {$scale * [max_id [$block getNets]] + 1000}]
for {set i 0} {$i < $n} {incr i} {
    set net [odb::dbNet_create $block "bevp_canon_net_$i"]
    lappend nets $net
    lappend ids [$net getId]
}
check_tail $ids net
destroy_by_id $nets odb::dbNet_destroy

odb::dbLib_destroy $lib

foreach {what before now} [list instances $inst_before [llength [$block getInsts]] \
                               terminals $iterm_before [llength [$block getITerms]] \
                               nets $net_before [llength [$block getNets]]] {
    if {$before != $now} {
        error "canon_db: $what changed from $before to $now"
    }
}
puts "canon_db: $free instance, [llength $ones] terminal and [llength $nets] net slots freed in ascending order"
odb::write_db $db $::env(BEVP_CANON_OUT)
