# Stamps of make's intermediate files
# Restores the bare .SECONDARY and the stamps' pattern rule, under which make 4.4 remade finished stages.
s/^\.NOTINTERMEDIATE:$/.SECONDARY:/
s/^\$(call sum,\$(wildcard .*)): build\/sums\/%\.md5: FORCE$/build\/sums\/%.md5: FORCE/
