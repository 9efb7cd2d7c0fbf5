# ----------------------------------------------------------------------------
# views.mk  Tool options of the hand-off views
# ----------------------------------------------------------------------------

# Drops the stamp on the first line of a written view, which holds the tool's
# build and would set a rebuilt view apart from its committed copy
PNR_UNSTAMP = sed -e '1{/generated-by: laypnr /d}'
