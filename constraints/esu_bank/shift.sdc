set ::esu_mode shift
source [file join [file dirname [info script]] esu_bank.sdc]
