# SHA-256 of the base's routed top (l1d_base, build/l1d_base/final), on which release 1.5 makes the counter hold in metal only
7e5260d9ae11d0362207ce885b8cd327170fb9824aa815c70e858d4675b15493  l1d.def
86a03c69e8f7b542b617fcef8d269ef5c78c5f01b0a51efd258b9ab8ab5fa235  l1d.v
