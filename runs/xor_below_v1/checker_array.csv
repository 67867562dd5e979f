layer,gds,windows,xor_shapes,xor_area_um2,text_differences,same_file
well drawing,1/0,0,0,0.0,0,0
well pin,1/251,0,0,0.0,0,0
fin drawing,2/0,0,0,0.0,0,0
P_SUB pin,3/251,0,0,0.0,0,0
GATE,7/0,0,0,0.0,0,0
GCut drawing,10/0,0,0,0.0,0,0
Active drawing,11/0,0,0,0.0,0,0
Nselect drawing,12/0,0,0,0.0,0,0
Pselect drawing,13/0,0,0,0.0,0,0
LIG drawing,16/0,0,0,0.0,0,0
LISD drawing,17/0,0,0,0.0,0,0
V0,18/0,0,0,0.0,0,0
M1,19/0,150,0,0.0,0,0
M1.PIN,19/251,0,0,0.0,0,0
SDT drawing,88/0,0,0,0.0,0,0
SLVT drawing,97/0,0,0,0.0,0,0
LVT drawing,98/0,0,0,0.0,0,0
BOUNDARY,100/0,0,0,0.0,0,0
DIEAREA,235/0,0,0,0.0,0,0
