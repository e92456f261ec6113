# scan_clk at core_clk after scan_clk, in ps, earliest and latest, by corner
set shift_core_window [dict create SS {80 110} TT {60 90} FF {45 75}]
