# sizes of the cells in antenna_strict.def, for the antenna check's planted markers
MACRO cell_a
  SIZE 1.44 BY 3.78 ;
END cell_a
MACRO block_b
  SIZE 100.0 BY 50.0 ;
END block_b
