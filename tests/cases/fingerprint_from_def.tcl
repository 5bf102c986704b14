# Layout database from DEF

foreach lef $::env(FINGERPRINT_LEFS) {
  read_lef $lef
}
read_def $::env(FINGERPRINT_DEF)
write_db $::env(FINGERPRINT_OUT)
