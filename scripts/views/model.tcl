foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]

set top $::env(VIEWS_TOP)
set library ${top}_$::env(VIEWS_CORNER)
write_timing_model -library_name $library -cell_name $top $::env(VIEWS_OUT)

# generator line
set file [open $::env(VIEWS_OUT)]
set text [read $file]
close $file
regsub {comment\s*: "";} $text "comment : \"written by make views (flow/views.mk) from $::env(VIEWS_ODB)\";" text
set file [open $::env(VIEWS_OUT) w]
puts -nonewline $file $text
close $file
