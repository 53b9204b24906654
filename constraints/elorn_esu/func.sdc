set ::esu_mode func
source [file join [file dirname [info script]] elorn_esu.sdc]
