set ::esu_mode mbist
source [file join [file dirname [info script]] esu_bank.sdc]
