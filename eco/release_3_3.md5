77779c83f4b92e6be3e48fbe8a178294  build/taps32/final/blff.def
