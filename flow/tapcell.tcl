# rows stop at the macro halos, so that no cell lands in a keep-out
lassign $::env(MPS_MACRO_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
