# Rows stop at the SRAM halos

cut_rows -halo_width_x 10.08 -halo_width_y 10.08
