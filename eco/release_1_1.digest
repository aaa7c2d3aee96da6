# Digest of the final release 1.1 DEF (6_final.def of the eco variant), without
# dates, from release run signoff_5. Written by scripts/def_digest.sh.
cad11dadd6777ecce6fbdffbba26b71c4b9c75889a490da60ef1a47bafde606e
