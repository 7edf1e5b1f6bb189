# Rename unit ECO edits

# Buffer the rename stage's wide select
# repair_design passes over u_rename_stage._1559_ at every stage. Its driver,
# an AO21x1 with A1 tied low through the stage's constant port, drives 29
# loads over 36 um, with 508 ps of slew at SS on P17's extracted route. The
# buffer goes to the middle of the loads, and legalization moves it to a row.
set eco_edits {
    {insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net u_rename_stage._1559_ -location {23.0 35.0} -buffer_name eco_rename_select}
}
