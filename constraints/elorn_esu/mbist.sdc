set ::esu_mode mbist
source [file join [file dirname [info script]] elorn_esu.sdc]
