# Frame store hand-off views from the signed database

source [file join [file dirname [info script]] setup.tcl]

read_fast_libraries
set view [setting_from_env VIEW ""]
set view_stage [setting_from_env VIEW_STAGE 7_eco]
set views_dir [setting_from_env VIEWS_DIR $project_dir/build/views]
set ::clock_tree_built 1
file mkdir $views_dir

# Each view is written in a session of its own, which loads the signed
# database alone. A corner's timing view knows only that corner, since several
# loaded corners mix their delays in the model, and it is written from
# constraints without driving cells, so that the integrator's own drivers count
# once. The functional mode is the one the die runs in.
switch $view {
  abstract {
    read_db $results_dir/$view_stage.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  }
  slow -
  fast {
    define_scene $view -liberty [set ${view}_libs]
    read_db $results_dir/$view_stage.odb
    set ::timing_view 1
    set sdc_mode func
    read_constraints
    read_spef $views_dir/${design}_$view.spef
    write_timing_model -scene $view -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
    report_checks -path_delay min_max -scenes $view -group_path_count 1
  }
  default {
    error "unknown view '$view'"
  }
}
