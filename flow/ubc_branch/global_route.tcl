# After global routing

source [file join [file dirname [info script]] stage_report.tcl]
report_stage "global route"

source [file join [file dirname [info script]] decap.tcl]
