# Rows around macros
# IHP needs no taps. Cutting the rows around each macro with its halo keeps cells out of it.
cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)
