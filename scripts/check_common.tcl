# =============================================================================
# check_common.tcl : database reading and verdicts of the database checks
# =============================================================================

set ::failures 0

proc design_name {} {
    return [file tail $::env(CHECK_DB)]
}

# A check that cannot run fails, and says why.
proc fail_run {reason} {
    puts "CHECK FAIL: cannot run on [design_name]: $reason"
    exit 1
}

proc required_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_run "$name is not set"
    }
    return $::env($name)
}

# A DEF comes with the LEF views, so that OpenROAD, which cannot read the router's
# database, runs the same checks.
proc read_design {{liberty_files {}}} {
    set database [required_env CHECK_DB]
    if {![file exists $database]} {
        fail_run "no database $database"
    }
    if {[file extension $database] eq ".def"} {
        foreach lef [required_env CHECK_LEFS] {
            read_lef $lef
        }
    }
    foreach lib $liberty_files {
        if {![file exists $lib]} {
            fail_run "no Liberty file $lib"
        }
        read_liberty $lib
    }
    if {[file extension $database] eq ".def"} {
        read_def $database
    } else {
        read_db $database
    }
}

# The second line names every check that the report must give a verdict on.
proc open_report {title checks} {
    set path [required_env CHECK_REPORT]
    file mkdir [file dirname $path]
    set report [open $path w]
    puts $report "$title of [design_name]"
    puts $report "Checks: [string toupper [join $checks]]"
    puts $report ""
    return $report
}

proc verdict {report check status text} {
    set line "[string toupper $check] $status: $text"
    puts $line
    puts $report $line
    if {$status eq "FAIL"} {
        incr ::failures
    }
}

proc finish_run {report} {
    close $report
    if {$::failures > 0} {
        exit 1
    }
}
