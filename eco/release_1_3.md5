5e0d7061750aa018992ce07f0fa2f459  build/final/blff.def
