a512df9458f283c1019019ecc5e323ef  build/taps32/final/blff.def
