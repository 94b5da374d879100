# Extraction cut off after its first thousand nets
/^\*D_NET/ { nets++ }
nets > 1000 { exit }
{ print }
