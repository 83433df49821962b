# Bank partition, scan shift

set sdc_mode shift
source [file join [file dirname [info script]] emc_bank.sdc]
