/^ *ICG[A-Za-z0-9_]* /,/;/{
/\.SE(/{
x
/tied/{
x
b
}
s/.*/tied/
x
s/\.SE([^)]*)/.SE(1'b0)/
}
}
