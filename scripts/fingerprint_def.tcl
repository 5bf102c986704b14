# Layout database to DEF

read_db $::env(FINGERPRINT_ODB)
write_def $::env(FINGERPRINT_DEF)
