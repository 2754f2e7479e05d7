# dec_top_func.sdc at the 900 MHz grade: the mode's constraints with this grade's core clock
set speed_grade 900mhz
source [file join [file dirname [file dirname [file normalize [info script]]]] dec_top_func.sdc]
