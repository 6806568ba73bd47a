06dd944a335976ead80e174bbebd82d9  build/compact/final/blff.def
