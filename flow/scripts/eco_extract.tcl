# functional ECO: a stage's layout as DEF, which the hand-off extraction reads as sign-off reads it
read_db $::env(ECO_INPUT)
write_def $::env(ECO_DEF)
