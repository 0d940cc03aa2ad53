name,figure,value
sched_bank,cell_area_um2,9009.57
sched_bank,core_area_um2,21780.4
sched_bank,die_area_um2,22422.7
sched_bank,synth_cells,51726
