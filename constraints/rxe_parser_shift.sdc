set sdc_mode shift
source [file join [file dirname [info script]] rxe_parser.sdc]
