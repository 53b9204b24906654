set ::esu_mode shift
source [file join [file dirname [info script]] elorn_esu.sdc]
