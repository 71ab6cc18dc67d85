# Layout settings of the 900 MHz grade of gharial_cce (core clock 1.111 ns), read after
# flow/settings.tcl; everything not set here is as there (lengths in um, times in ps).
