layer,gds,windows,xor_shapes,xor_area_um2,text_differences,same_file
well drawing,1/0,0,0,0.0,0,1
well pin,1/251,0,0,0.0,0,1
fin drawing,2/0,0,0,0.0,0,1
P_SUB pin,3/251,0,0,0.0,0,1
GATE,7/0,0,0,0.0,0,1
GCut drawing,10/0,0,0,0.0,0,1
Active drawing,11/0,0,0,0.0,0,1
Nselect drawing,12/0,0,0,0.0,0,1
Pselect drawing,13/0,0,0,0.0,0,1
LIG drawing,16/0,0,0,0.0,0,1
LISD drawing,17/0,0,0,0.0,0,1
V0,18/0,0,0,0.0,0,1
M1,19/0,0,0,0.0,0,1
M1.PIN,19/251,0,0,0.0,0,1
SDT drawing,88/0,0,0,0.0,0,1
SLVT drawing,97/0,0,0,0.0,0,1
LVT drawing,98/0,0,0,0.0,0,1
BOUNDARY,100/0,0,0,0.0,0,1
DIEAREA,235/0,0,0,0.0,0,1
