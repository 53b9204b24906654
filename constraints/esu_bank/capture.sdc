set ::esu_mode capture
source [file join [file dirname [info script]] esu_bank.sdc]
