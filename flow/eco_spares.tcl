# ------------------------------------------------------------------------------
# eco_spares.tcl   Rewire spare cells in a routed database
# ------------------------------------------------------------------------------

read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------ patch lines
set edits {}
set source_file [open $::env(ECO_PATCH)]
foreach line [split [read $source_file] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} {
        continue
    }
    if {[llength $line] != 3} {
        error "eco_spares: cannot read line '$line'"
    }
    lappend edits $line
}
close $source_file
if {![llength $edits]} {
    error "eco_spares: $::env(ECO_PATCH) holds no edits"
}

# ------------------------------------------------------------------ edits
# A dont_touch cell or net refuses a new connection, so the mark is lifted
# from exactly the cells and nets of each edit and set again once all are
# made. Unused spares keep it throughout.
set released {}
proc release {object} {
    global released
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend released $object
    }
}

set used_cells {}
set new_nets {}
foreach edit $edits {
    lassign $edit inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco_spares: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco_spares: $inst_name has no pin $pin_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match $::env(ECO_PREFIX)_* $net_name]} {
            error "eco_spares: no net $net_name, and a new net must start with $::env(ECO_PREFIX)_"
        }
        set net [odb::dbNet_create $block $net_name]
        lappend new_nets $net_name
    }
    release $inst
    release $net
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        release $old_net
        $iterm disconnect
    }
    $iterm connect $net
    if {[lsearch $used_cells $inst_name] < 0} {
        lappend used_cells $inst_name
    }
}

foreach object $released {
    $object setDoNotTouch 1
}

# ------------------------------------------------------------------ record
set spares [llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $::env(ECO_SPARE_PATTERN)]]
set spares_used [llength [lsearch -all -inline -glob $used_cells $::env(ECO_SPARE_PATTERN)]]
puts "eco_spares: [llength $edits] pins moved on [llength $used_cells] cells, $spares_used of $spares spare cells used, [llength $new_nets] new nets"
puts "eco_spares: cells [lsort $used_cells]"
puts "eco_spares: dont_touch lifted and set again on [llength $released] cells and nets"

write_def $::env(ECO_EDITED_DEF)
