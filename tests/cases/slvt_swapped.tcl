# Every RVT logic cell of the netlist turned SLVT, about three quarters of the
# cells in all.
set in [open $::env(NETLIST)]
set text [read $in]
close $in

regsub -all {([A-Za-z0-9]+)_ASAP7_75t_R } $text {\1_ASAP7_75t_SL } text
regsub -all {TAPCELL_ASAP7_75t_SL } $text {TAPCELL_ASAP7_75t_R } text

set out [open $::env(BAD_NETLIST) w]
puts -nonewline $out $text
close $out
