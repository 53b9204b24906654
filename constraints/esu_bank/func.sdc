set ::esu_mode func
source [file join [file dirname [info script]] esu_bank.sdc]
