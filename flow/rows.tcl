# Rows stop short of the macros by their halo, so that no cell sits against a
# macro edge, and no sliver of a row is left between macros of one group.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14.0
