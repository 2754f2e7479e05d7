# dec_top_func.sdc at the 1.0 GHz grade: the mode's constraints with this grade's core clock
set speed_grade 1ghz
source [file join [file dirname [file dirname [file normalize [info script]]]] dec_top_func.sdc]
