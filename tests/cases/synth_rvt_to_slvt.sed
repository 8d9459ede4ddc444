# Every RVT cell of a synthesized netlist copy made SLVT, caught by checks/cell_mix.tcl
s/^\( *[A-Za-z0-9_]*\)_ASAP7_75t_R \([^ ]* (\)$/\1_ASAP7_75t_SL \2/
