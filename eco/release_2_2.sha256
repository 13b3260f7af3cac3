95b916c672476fb08ad778abe126450dbe0dfc0f44fe4b426b6c3657055e8e08  build/flow/11_final.def
