# Hold uncertainty back at the base revision's value.
s/\(set_clock_uncertainty .*-hold  *\)0\.060*\b/\10.04/
