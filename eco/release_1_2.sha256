6974f7338f90336bbccb005177d3499970cdd6c32f3957c2b40dcaa5afac96a0  build/eco1/flow/final.def
