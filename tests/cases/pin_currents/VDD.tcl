set ::so::volts "0.7"
set ::so::watts [list "u_load" "3.5e-03"]
