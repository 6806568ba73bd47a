e60500f0c74ede9076b66e9667f9429b  build/taps32/final/blff.def
