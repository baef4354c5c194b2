# MODE
# Shift mode of the 1 GHz grade: gyrfalcon_sb.shift.sdc with the crossing
# bound at the grade's core_clk period of 1.0 ns. Shift stays at 100 MHz.
set grade_period 1000
source [file join [file dirname [info script]] gyrfalcon_sb.shift.sdc]
