# Derates, drivers and loads shared by every level and mode

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port loads
set_load 10 [all_outputs]

# port drivers
# Timing views of a partition are written with SDC_WITHOUT_DRIVERS set, because the
# timing model would otherwise count the driving cell into every arc of the view.
if {![info exists ::env(SDC_WITHOUT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
