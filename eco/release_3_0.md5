eb181f31fe3e4668a9f5ae15f5080ac4  build/taps32/final/blff.def
