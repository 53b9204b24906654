set ::esu_mode capture
source [file join [file dirname [info script]] elorn_esu.sdc]
