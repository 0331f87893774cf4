set ::so::volts "0.7"
set ::so::watts [list "u_load" "4.2e-03"]
