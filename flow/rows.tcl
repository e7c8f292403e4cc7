# Placement rows

# Cut the rows under the SRAMs and a halo around them
# The halo keeps cells off the macros' edges, where their pins and supply straps meet the grid.
cut_rows -halo_width_x 9.6 -halo_width_y 7.56 -row_min_width 20
