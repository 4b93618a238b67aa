# Frame store parasitics for the hand-off views, one corner a session

source [file join [file dirname [info script]] settings.tcl]

set corner [setting_from_env CORNER ""]
set view_stage [setting_from_env VIEW_STAGE 7_eco]
set views_dir [setting_from_env VIEWS_DIR $project_dir/build/views]
file mkdir $views_dir

# The SPEF is dated by the commit (SOURCE_DATE_EPOCH, which make takes from
# the checkout) rather than the clock, so that a rebuild gives the same bytes.
set epoch [setting_from_env SOURCE_DATE_EPOCH ""]
if {![string is digit -strict $epoch]} {
  error "SOURCE_DATE_EPOCH is '$epoch', not a time in seconds: the SPEF date is taken from the commit"
}
set date [clock format $epoch -format "%H:%M:%S %A %B %d, %Y" -gmt 1]

# Sign-off extracts the nominal RC once with the kit's rules and times the
# slow corner (max RC) at 1.12 times that capacitance and the fast corner (min
# RC) at 0.88 times, with the resistance as extracted. Each corner here is
# extracted the same way and scaled in the database before it is written, so
# that the integrator times the block with the parasitics it was signed with.
set capacitance_factors {slow 1.12 fast 0.88}
if {![dict exists $capacitance_factors $corner]} {
  error "unknown corner '$corner'"
}
set capacitance_factor [dict get $capacitance_factors $corner]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $results_dir/$view_stage.def

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor $capacitance_factor -gndc_factor $capacitance_factor
set spef $views_dir/${design}_$corner.spef
write_spef $spef.written

# Header date
# The writer dates the file by the clock, so two builds of one commit would
# differ in that line alone.
set channel [open $spef.written r]
fconfigure $channel -translation binary
set text [read $channel]
close $channel
if {[regsub {\n\*DATE "[^"\n]*"\n} $text "\n*DATE \"$date\"\n" text] != 1} {
  error "the SPEF header has no *DATE line"
}
set channel [open $spef w]
fconfigure $channel -translation binary
puts -nonewline $channel $text
close $channel
file delete $spef.written
