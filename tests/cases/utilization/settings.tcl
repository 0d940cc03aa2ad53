set macro_halo 2.16
