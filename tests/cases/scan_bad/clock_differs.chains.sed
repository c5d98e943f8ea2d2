# The report puts the first core chain on the radio clock.
0,/^\(chain [0-9]* [0-9]* \)core_clk /s//\1rf_clk /
