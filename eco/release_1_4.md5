5c7bb206f41e30b0761287c0262a6d5b  build/eco/final/blff.def
