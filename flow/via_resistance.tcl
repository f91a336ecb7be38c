# via resistance (ohm) of the technology LEF, which sign-off also uses; the platform's setRC.tcl
# sets a tenth of it
set via_ohms {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2}
