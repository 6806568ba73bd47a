53a12f5af18b2038e43e8cc7f417b65e  build/fast/final/blff.def
