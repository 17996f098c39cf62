strash
dch -f
map -a
topo
