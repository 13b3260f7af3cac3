e8915b3911283a6205300d4eaeaa81be38b9a4277f0176d1ac0ffd92d3281637  build/flow/11_final.def
